"""Estimates the static drop over the south-east quarter of a derivative from the power of bbrx.

The power by unit and the drop come from a whole sign-off run of bbrx (its power/instances.tsv
and ir/NET.voltage.csv). Each unit's power is scaled by its cell count in the derivative's placed
DEF against that of bbrx, and the quarter's worst drop by the quarter's power density against
that of bbrx, since the bumps stand on the same 50 um grid in both.

usage: quarter_drop.py SIGNOFF_RUN BBRX_PLACED_DEF DERIVATIVE_PLACED_DEF
"""
import collections
import csv
import re
import sys

run, base_def, derived_def = sys.argv[1:4]


def unit_of(name):
    name = name.replace("\\", "")
    parts = name.split(".")
    if parts[0] == "u_mf" and len(parts) > 2:
        if parts[1].startswith("g_corr"):
            return "u_mf." + re.sub(r"\[\d+\]", "[*]", parts[1]) + "." + parts[2]
        return "u_mf." + parts[1]
    return re.sub(r"\[\d+\]", "[*]", parts[0]) if len(parts) > 1 else "top"


def read_def(path):
    """Die outline, and the cell count by unit of the logic (fill and taps left out)."""
    counts = collections.Counter()
    outline = None
    in_components = False
    for line in open(path):
        line = line.strip()
        if line.startswith("DIEAREA"):
            points = [tuple(map(int, pair.split())) for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
            outline = points
        elif line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.startswith("- "):
            name, master = line.split()[1:3]
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            counts[unit_of(name)] += 1
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    return counts, xs[-1] / dbu, ys[-1] / dbu, dbu


base_counts, base_width, base_height, _ = read_def(base_def)
derived_counts, derived_width, derived_height, _ = read_def(derived_def)

# POWER AND DROP OF BBRX
power = {}
for row in csv.DictReader(open(run + "/power/instances.tsv"), delimiter="\t"):
    power[row["instance"]] = float(row["total_w"])

notch_x, notch_y = base_width / 2, base_height / 2
quarter_power = collections.Counter()
other_power = 0.0
worst = {}
for net in ("VDD", "VSS"):
    worst[net] = [0.0, 0.0]
    seen = set()
    for row in csv.DictReader(open(run + "/ir/%s.voltage.csv" % net)):
        x, y = float(row["X location"]), float(row["Y location"])
        volts = float(row["Voltage"])
        drop = 0.7 - volts if net == "VDD" else volts
        in_quarter = x > notch_x and y < notch_y
        region = 0 if in_quarter else 1
        worst[net][region] = max(worst[net][region], drop)
        name = row["Instance"].replace("\\", "")
        if net == "VDD" and name not in seen:
            seen.add(name)
            if in_quarter:
                quarter_power[unit_of(name)] += power.get(name, 0.0)
            else:
                other_power += power.get(name, 0.0)

# SCALED TO THE DERIVATIVE
print("%-28s %9s %9s %7s %9s" % ("unit in the quarter", "bbrx mW", "cells", "ratio", "est. mW"))
base_total = derived_total = 0.0
for unit, watts in sorted(quarter_power.items(), key=lambda item: -item[1]):
    if watts < 1e-5:
        continue
    ratio = derived_counts[unit] / base_counts[unit] if base_counts[unit] else 1.0
    base_total += watts
    derived_total += watts * ratio
    print("%-28s %9.3f %9d %7.3f %9.3f" % (unit, 1e3 * watts, base_counts[unit], ratio, 1e3 * watts * ratio))
area_ratio = (derived_width * derived_height) / (base_width * base_height)
density_ratio = derived_total / base_total / area_ratio
print("quarter power: bbrx %.2f mW, derivative %.2f mW (x%.3f); quarter area x%.3f; density x%.3f"
      % (1e3 * base_total, 1e3 * derived_total, derived_total / base_total, area_ratio, density_ratio))
for net in ("VDD", "VSS"):
    quarter, elsewhere = worst[net]
    print("%s worst drop in the quarter: bbrx %.2f%%, estimate %.2f%% (elsewhere %.2f%%)"
          % (net, 100 * quarter / 0.7, 100 * quarter / 0.7 * density_ratio, 100 * elsewhere / 0.7))
