#!/usr/bin/env python3
"""Check the lines of the restart probe against the reset rules of BBRX interface, section Resets.

Edges are rising clk_smp edges counted from the rise of core_rst_n. j is the edge after which
smp_rst_n rises, and first the edge of the first sample taken.

Rules (--rule interface, the default):
  * a core reset alone: first is 7 or 8;
  * smp_rst_n also low during the core reset: first is max(H, j + 1) with
      - for a core reset that spans two or more rising clk_smp edges, H = 10 or 11 when the first
        edge that finds smp_rst_n low is c0, c1 or c2 (c0 the last edge before core_rst_n falls),
        and H = 7 or 8 otherwise;
      - for a shorter core reset, H at most 11: j + 1 <= first <= max(11, j + 1);
  * the power-on reset: j + 1 <= first <= max(11, j + 1).
--rule previous checks the rule that the section gave before, for tries with smp_rst_n low
during a core reset: H = 7 or 8 when smp_rst_n fell two or more clk_smp edges before
core_rst_n (first edge low at c-1 or earlier), 10 or 11 when it fell with core_rst_n or later
(first edge low at c1 or later).

Every log must end its tries with a PROBE DONE line that gives their number. A line that starts
like a result but does not parse, a missing sample, a log without results or a miss fails.
"""
import argparse
import collections
import re
import sys

TRY = re.compile(r"^TRY kind=(alone|both) span=(\d+) during=([01]) rel=(-?\d+) j=(-?\d+) "
                 r"first=(-?\d+)$")
POWERON = re.compile(r"^POWERON span=(\d+) low=(-?\d+) j=(-?\d+) first=(-?\d+)$")
DONE = re.compile(r"^PROBE DONE tries=(\d+)$")


def allowed_interface(kind, span, during, rel, j):
    if kind == "alone":
        return {7, 8}
    if not during:
        return None
    if span >= 2:
        h = {10, 11} if 0 <= rel <= 2 else {7, 8}
        return {max(x, j + 1) for x in h}
    return set(range(j + 1, max(11, j + 1) + 1))


def allowed_previous(kind, span, during, rel, j):
    if kind != "both" or not during or rel == 0:
        return None
    h = {7, 8} if rel <= -1 else {10, 11}
    return {max(x, j + 1) for x in h}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rule", choices=("interface", "previous"), default="interface")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    allowed = allowed_interface if args.rule == "interface" else allowed_previous

    errors = []
    misses = []
    checked = 0
    tables = collections.defaultdict(collections.Counter)
    for path in args.logs:
        tries = 0
        starts = 0
        done = None
        with open(path) as log:
            for number, line in enumerate(log, 1):
                line = line.rstrip("\n")
                if line.startswith("TRY"):
                    m = TRY.match(line)
                    if not m:
                        errors.append(f"{path}:{number}: unparsed line: {line}")
                        continue
                    tries += 1
                    kind = m.group(1)
                    span, during, rel, j, first = (int(x) for x in m.groups()[1:])
                    if first < 0:
                        errors.append(f"{path}:{number}: no sample taken: {line}")
                        continue
                    expect = allowed(kind, span, bool(during), rel, j)
                    if expect is None:
                        continue
                    checked += 1
                    if first not in expect:
                        misses.append(f"{path}:{number}: first {first}, allowed "
                                      f"{sorted(expect)}: {line}")
                    if j + 1 < 7:
                        if kind == "alone":
                            key = ("core reset alone", "")
                        elif span >= 2:
                            key = ("span 2 or more", f"c{rel}" if rel <= 3 else "c4+")
                        else:
                            key = (f"span {span}", f"c{rel}" if rel <= 3 else "c4+")
                        tables[key][first] += 1
                elif line.startswith("POWERON"):
                    m = POWERON.match(line)
                    if not m:
                        errors.append(f"{path}:{number}: unparsed line: {line}")
                        continue
                    starts += 1
                    span, low, j, first = (int(x) for x in m.groups())
                    if first < 0:
                        errors.append(f"{path}:{number}: no sample taken: {line}")
                        continue
                    if args.rule == "interface":
                        checked += 1
                        if not j + 1 <= first <= max(11, j + 1):
                            misses.append(f"{path}:{number}: power-on first {first}, allowed "
                                          f"{j + 1} to {max(11, j + 1)}: {line}")
                    if j + 1 < 7:
                        tables[("power-on", f"span {span}")][first] += 1
                elif line.startswith("PROBE"):
                    m = DONE.match(line)
                    if not m:
                        errors.append(f"{path}:{number}: unparsed line: {line}")
                        continue
                    done = int(m.group(1))
        if done is None:
            errors.append(f"{path}: no PROBE DONE line")
        elif done != tries:
            errors.append(f"{path}: {tries} tries printed, PROBE DONE says {done}")
        if tries == 0 and starts == 0:
            errors.append(f"{path}: no results")

    print(f"restart tally, rule {args.rule}: {len(args.logs)} logs, {checked} results checked")
    print("first sample edge where j + 1 < 7 (so first = H), by the first edge that finds "
          "smp_rst_n low:")
    for key in sorted(tables):
        counts = ", ".join(f"{edge}: {count}" for edge, count in sorted(tables[key].items()))
        print(f"  {key[0]:<18} {key[1]:<8} {counts}")
    for line in errors:
        print("ERROR " + line)
    for line in misses[:20]:
        print("MISS " + line)
    if errors or misses or checked == 0:
        print(f"RESTART FAIL: {len(misses)} misses, {len(errors)} errors, {checked} checked")
        return 1
    print(f"RESTART PASS: {checked} checked, no miss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
