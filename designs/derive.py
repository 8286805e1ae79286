"""Writes the design description of a configuration from that of bbrx: its correlator length and,
for an ECO configuration, the folder of its patched sources and the files that the patch adds."""
import json
import sys

source, taps, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
sources_folder = sys.argv[4] if len(sys.argv) > 4 else None
added = sys.argv[5:]

design = json.load(open(source))
define = "BBRX_TAPS=%d" % taps
design["defines"] = [define]
design["bench"]["defines"] = [define]

# PATCHED SOURCES
if sources_folder:
    files = design["files"]
    files[1:1] = added
    design["files"] = [sources_folder + "/" + name for name in files]
    bench = design["bench"]
    bench["files"] = [sources_folder + "/" + name for name in bench["files"]]
    design["model"] = sources_folder + "/" + design["model"]

text = json.dumps(design, indent=1) + "\n"
if output == "-":
    sys.stdout.write(text)
else:
    open(output, "w").write(text)
