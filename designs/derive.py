"""Writes the design description of a configuration from that of bbrx, with its correlator length."""
import json
import sys

source, taps, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
design = json.load(open(source))
define = "BBRX_TAPS=%d" % taps
design["defines"] = [define]
design["bench"]["defines"] = [define]
text = json.dumps(design, indent=1) + "\n"
if output == "-":
    sys.stdout.write(text)
else:
    open(output, "w").write(text)
