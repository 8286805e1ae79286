import re
import sys

def_file, lef_in, lef_out = sys.argv[1:4]

with open(def_file) as f:
    for line in f:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break

if len(points) < 4:
    sys.exit("lef_outline: the die area is a rectangle or missing")

xs = [x for x, _ in points]
ys = [y for _, y in points]
box = (min(xs), min(ys), max(xs), max(ys))
outline = " ".join(f"{x:g} {y:g}" for x, y in points)

# OBSTRUCTIONS
# The abstract blocks each layer over the whole bounding box, which would keep the parent's
# decimator out of the notch. Each such obstruction becomes the L-shaped die outline.
replaced = 0
in_obstructions = False
lines = []
with open(lef_in) as f:
    for line in f:
        if line.strip() == "OBS":
            in_obstructions = True
        elif line.strip() == "END":
            in_obstructions = False
        fields = line.split()
        if in_obstructions and fields[:1] == ["RECT"]:
            rect = tuple(float(value) for value in fields[1:5])
            if all(abs(a - b) < 1e-6 for a, b in zip(rect, box)):
                line = re.sub(r"RECT.*", f"POLYGON {outline} ;", line)
                replaced += 1
        lines.append(line)

if replaced == 0:
    sys.exit("lef_outline: no obstruction covers the bounding box")

with open(lef_out, "w") as f:
    f.writelines(lines)
print(f"lef_outline: {replaced} obstructions cut to the outline {outline}")
