#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10          # largest window, the die is split evenly into windows no wider
REACH_UM = 1.0          # the cut keeps every shape that reaches within this of the window whole
TAP_SHAPES = 100        # one tap cell is added to each cut for the latch-up rule, often outside it
LAYOUT = "build/flow"            # flow folder of the runs' final DEF and GDS, as the reports name them


class RunError(Exception):
    pass


def die_of(folder):
    table = folder / "routing" / "shapes.tsv"
    if not table.is_file():
        raise RunError(f"{table} is missing")
    fields = {}
    with table.open() as lines:
        for line in lines:
            key, *values = line.split("\t")
            if key in ("units", "die"):
                fields[key] = [float(value) for value in values]
            if len(fields) == 2:
                break
    if len(fields) != 2 or len(fields["die"]) != 4:
        raise RunError(f"{table} has no units or die line")
    return [value / fields["units"][0] for value in fields["die"]]


def drawn_windows(report, where):
    notes = report["checks"]["drc"].get("notes", [])
    for note in notes:
        match = re.fullmatch(r"the deck ran on (\d+) of the die's (\d+) windows; --seed draws others", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise RunError(f"{where} has no note of the windows drawn")


def grid(die, total, where):
    left, bottom, right, top = die
    columns, rows = (math.ceil((high - low) / WINDOW_UM - 1e-9) for low, high in ((left, right), (bottom, top)))
    if columns * rows != total:
        raise RunError(f"{where}: a {columns} x {rows} grid on the die does not give the {total} windows of the report")
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, rows + 1)


def place(path, die, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RunError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    outline = top.dbbox()
    if any(abs(a - b) > 0.01 for a, b in zip((outline.left, outline.bottom, outline.right, outline.top), die)):
        raise RunError(f"{path} spans {outline}, not the die {die}")

    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    boxes = np.array(boxes, dtype=float).reshape(-1, 4)

    # The die boundary touches every window, so it says nothing
    whole = np.all(np.abs(boxes - np.array(die)) < 0.01, axis=1)
    boxes = boxes[~whole]

    # A cut of a window with nothing drawn holds one tap cell alone, and can't be placed
    if len(boxes) <= TAP_SHAPES:
        return None

    across = ((boxes[:, 0][None, :] <= xs[1:, None] + REACH_UM) & (boxes[:, 2][None, :] >= xs[:-1, None] - REACH_UM))
    along = ((boxes[:, 1][None, :] <= ys[1:, None] + REACH_UM) & (boxes[:, 3][None, :] >= ys[:-1, None] - REACH_UM))
    near = across.astype(np.float32) @ along.astype(np.float32).T
    fits = np.argwhere(len(boxes) - near <= TAP_SHAPES)
    if len(fits) != 1:
        raise RunError(f"{path} ({len(boxes)} shapes) fits {len(fits)} windows, not exactly one")
    column, row = (int(index) for index in fits[0])
    return column, row, len(boxes) - int(near[column, row])


def layout_inputs(layout):
    return (f"{layout}/11_final.def", f"{layout}/bbrx.gds")


def read_run(folder, finished=True, layout=LAYOUT):
    folder = Path(folder)
    where = str(folder)
    die = die_of(folder)
    run = {"folder": where, "die": die}

    if finished:
        path = folder / "report.json"
        if not path.is_file():
            raise RunError(f"{path} is missing")
        report = json.loads(path.read_text())
        if "drc" not in report.get("checks", {}):
            raise RunError(f"{path} has no drc check")
        check = report["checks"]["drc"]
        run["status"] = check["status"]
        run["verdict"] = report["verdict"]
        run["violations"] = check.get("figures", {}).get("drc_violations", {}).get("value")
        names = layout_inputs(layout)
        run["inputs"] = tuple(report["inputs"].get(name) for name in names)
        if None in run["inputs"]:
            raise RunError(f"{path} names no hash of {', '.join(names)}")
        count, total = drawn_windows(report, where)
    else:
        if not (folder / "drc" / "window0.log.cmd").is_file():
            raise RunError(f"{where}: the deck has not started, so the cut may be unfinished")
        count, total = None, None

    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if count is None:
        count = len(files)
    if [path.stem for path in files] != [f"window{index}" for index in range(count)]:
        raise RunError(f"{where}/drc holds {len(files)} window files, not window0 to window{count - 1}")

    # Only a window that the deck finished counts as checked
    if finished:
        for path in files:
            log, markers = path.with_suffix(".log"), path.with_suffix(".lyrdb")
            if not markers.is_file() or not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
                raise RunError(f"{path}: the deck did not finish on this window")

    run["count"], run["total"] = count, total
    run["files"] = files
    return run


def drawn_near(path, die, xs, ys, enough=TAP_SHAPES + 1):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()[0]
    found = np.zeros((len(xs) - 1, len(ys) - 1), dtype=int)
    for column, row in np.ndindex(found.shape):
        zone = db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1]).enlarged(REACH_UM)
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec_touching(layer, zone)
            while not shapes.at_end() and found[column, row] < enough:
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                if any(abs(a - b) > 0.01 for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
                    found[column, row] += 1
                shapes.next()
    return found


def label(column, row):
    return f"c{column:02d}r{row:02d}"


def span(xs, ys, column, row):
    return f"x {xs[column]:.2f}-{xs[column + 1]:.2f}, y {ys[row]:.2f}-{ys[row + 1]:.2f} um"


def main():
    parser = argparse.ArgumentParser(description="Windows checked by the sign-off DRC draws of one layout")
    parser.add_argument("runs", nargs="+", help="finished run folders (--out of signoff run --only drc)")
    parser.add_argument("--candidate", action="append", default=[], help="a run still in the deck: its windows are shown, never counted")
    parser.add_argument("--layout", default=LAYOUT, help="flow folder of the layout, as the reports name it (build/bbrx24/flow for bbrx24)")
    parser.add_argument("--def", dest="layout_def", help="require the runs to be of this DEF file")
    parser.add_argument("--gds", help="the runs' GDS file, to tell the unchecked windows with nothing drawn")
    parser.add_argument("--json", help="write the windows of each run to this file")
    parser.add_argument("--touch", help="boxes of a change (kind, name and x0 y0 x1 y1 in um, tab-separated): "
                        "fail unless every window that they reach was placed")
    args = parser.parse_args()

    try:
        runs = [read_run(folder, layout=args.layout) for folder in args.runs]
        candidates = [read_run(folder, finished=False) for folder in args.candidate]
    except RunError as error:
        sys.exit(f"error: {error}")

    # SAME LAYOUT AND GRID
    first = runs[0]
    for run in runs[1:]:
        if run["inputs"] != first["inputs"]:
            sys.exit(f"error: {run['folder']} is of another layout than {first['folder']}")
        if run["total"] != first["total"] or run["die"] != first["die"]:
            sys.exit(f"error: {run['folder']} has another die or window count than {first['folder']}")
    for run in candidates:
        if run["die"] != first["die"]:
            sys.exit(f"error: {run['folder']} has another die than {first['folder']}")
    for name, given, recorded in (("DEF", args.layout_def, first["inputs"][0]), ("GDS", args.gds, first["inputs"][1])):
        if given and (digest := hashlib.sha256(Path(given).read_bytes()).hexdigest()) != recorded:
            sys.exit(f"error: the runs are of {name} {recorded[:12]}, and {given} is now {digest[:12]}")
    try:
        xs, ys = grid(first["die"], first["total"], first["folder"])
    except RunError as error:
        sys.exit(f"error: {error}")

    print(f"layout: DEF {first['inputs'][0]}")
    print(f"        GDS {first['inputs'][1]}")
    print(f"grid: {len(xs) - 1} columns of {xs[1] - xs[0]:.3f} um x {len(ys) - 1} rows of {ys[1] - ys[0]:.3f} um, "
          f"{first['total']} windows; cNNrMM is column NN and row MM from the south-west corner")

    # WINDOWS OF EACH RUN
    union, failed, record = set(), [], []
    for run in runs + candidates:
        try:
            placed = [place(path, run["die"], xs, ys) for path in run["files"]]
        except RunError as error:
            sys.exit(f"error: {error}")
        found = [each for each in placed if each]
        windows = {(column, row) for column, row, _ in found}
        if len(windows) != len(found):
            sys.exit(f"error: {run['folder']} cuts the same window twice")
        empty = len(placed) - len(found)
        new = windows - union
        beyond = max((extra for _, _, extra in found), default=0)
        if "status" in run:
            union |= windows
            if run["status"] != "pass":
                failed.append(run["folder"])
            print(f"\n{run['folder']}: drc {run['status']}, {run['violations']} violations, verdict {run['verdict']}")
            print(f"  {len(placed)} cuts, {len(windows)} windows placed, {empty} empty, {len(new)} new, "
                  f"{len(union)} of {run['total']} placed after this run")
        else:
            print(f"\n{run['folder']}: candidate, not counted")
            print(f"  {len(placed)} cuts, {len(windows)} windows placed, {empty} empty, {len(new)} not in the runs above")
        print(f"  at most {beyond} shapes of a cut lie beyond its window")
        print("  windows: " + " ".join(label(*window) for window in sorted(windows)))
        print("  new: " + (" ".join(label(*window) for window in sorted(new)) or "none"))
        record.append({"folder": run["folder"], "counted": "status" in run, "cuts": len(placed), "empty": empty,
                       "windows": [label(*window) for window in sorted(windows)],
                       "new": [label(*window) for window in sorted(new)], "union": len(union)})

    # NEVER CHECKED
    every = {(column, row) for column in range(len(xs) - 1) for row in range(len(ys) - 1)}
    missing = sorted(every - union, key=lambda window: (window[1], window[0]))
    drawn = drawn_near(args.gds, first["die"], xs, ys) if args.gds else None
    print(f"\nplaced: {len(union)} of {len(every)} windows by {len(runs)} runs")
    print(f"never placed: {len(missing)}")
    for window in missing:
        if drawn is None:
            print(f"  {label(*window)}  {span(xs, ys, *window)}")
        elif drawn[window]:
            print(f"  {label(*window)}  {span(xs, ys, *window)}  drawn, unchecked")
        else:
            print(f"  {label(*window)}  {span(xs, ys, *window)}  nothing drawn")
    if drawn is not None:
        unchecked = [window for window in missing if drawn[window]]
        print(f"never placed with shapes drawn: {len(unchecked)}; with nothing drawn: {len(missing) - len(unchecked)} "
              f"(of {int((drawn == 0).sum())} such windows on the die)")

    # WINDOWS OF A CHANGE
    touched_unchecked = []
    if args.touch:
        boxes = []
        for number, line in enumerate(Path(args.touch).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"error: {args.touch}:{number} is not kind, name and four coordinates")
            boxes.append([float(value) for value in fields[2:]])
        if not boxes:
            sys.exit(f"error: {args.touch} holds no box")
        boxes = np.array(boxes)
        touched = set()
        for column, row in every:
            reach = ((boxes[:, 0] <= xs[column + 1] + REACH_UM) & (boxes[:, 2] >= xs[column] - REACH_UM)
                     & (boxes[:, 1] <= ys[row + 1] + REACH_UM) & (boxes[:, 3] >= ys[row] - REACH_UM))
            if reach.any():
                touched.add((column, row))
        touched_unchecked = sorted(touched - union)
        print(f"\nchange: {len(boxes)} boxes reach {len(touched)} windows, {len(touched) - len(touched_unchecked)} placed")
        print("  windows: " + " ".join(label(*window) for window in sorted(touched)))
        print("  never placed: " + (" ".join(label(*window) for window in touched_unchecked) or "none"))

    if args.json:
        summary = {"runs": record, "placed": len(union), "windows": len(every),
                   "never_placed": [label(*window) for window in missing]}
        if drawn is not None:
            summary["nothing_drawn"] = [label(*window) for window in sorted(every) if not drawn[window]]
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    if failed:
        sys.exit(f"error: the drc check failed in {', '.join(failed)}")
    if touched_unchecked:
        sys.exit(f"error: {len(touched_unchecked)} windows that the change reaches were never placed")


if __name__ == "__main__":
    main()
