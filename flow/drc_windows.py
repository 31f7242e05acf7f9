"""Distinct 10 um windows covered by the drc check over several sign-off runs."""
import argparse
import glob
import json
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def window_key(path):
    # A window file holds the die's boundary and whole cells that cross the window.
    # The densest layer that stays within about a window marks where it lies; runs
    # on the same GDS give the same place for the same window.
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        box = region.bbox().to_dtype(layout.dbu)
        if box.empty() or box.width() > 2 * WINDOW_UM or box.height() > 2 * WINDOW_UM:
            continue
        if best is None or region.count() > best[0]:
            best = (region.count(), box)
    if best is None:
        sys.exit(f"FAIL: no window extent found in {path}")
    centre = best[1].center()
    return (round(centre.x, 1), round(centre.y, 1))


def windows(run_dir):
    paths = sorted(glob.glob(os.path.join(run_dir, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"FAIL: no window GDS in {run_dir}/drc")
    return {window_key(path) for path in paths}, len(paths)


def figures(run_dir):
    with open(os.path.join(run_dir, "report.json")) as handle:
        check = json.load(handle)["checks"]["drc"]
    values = {name: figure["value"] for name, figure in check["figures"].items()}
    return check["status"], values.get("drc_violations"), values.get("drc_stock_markers")


def markers(run_dir):
    counts = {}
    path = os.path.join(run_dir, "drc", "violations.txt")
    if not os.path.exists(path):
        sys.exit(f"FAIL: no marker list {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL: unread marker line in {path}: {line.strip()}")
            counts[fields[0]] = counts.get(fields[0], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run that ran drc")
    parser.add_argument("--die-windows", type=int, required=True)
    args = parser.parse_args()

    union = set()
    rules = {}
    print("run  status  windows  new  violations  stock markers")
    for item in args.runs:
        name, run_dir = item.split("=", 1)
        found, count = windows(run_dir)
        if len(found) != count:
            sys.exit(f"FAIL: {name}: {count} window files map to {len(found)} windows")
        status, violations, stock = figures(run_dir)
        if violations is None or stock is None:
            sys.exit(f"FAIL: {name}: no drc figures in report.json")
        counts = markers(run_dir)
        if sum(counts.values()) != stock + violations:
            sys.exit(f"FAIL: {name}: {sum(counts.values())} markers listed, {stock + violations} counted")
        for rule, markers_of_rule in counts.items():
            rules.setdefault(rule, {})[name] = markers_of_rule
        new = len(found - union)
        union |= found
        print(f"{name}  {status}  {count}  {new}  {violations}  {stock}")
    print(f"distinct windows: {len(union)} of {args.die_windows}")
    names = [item.split("=", 1)[0] for item in args.runs]
    print()
    print("rule  " + "  ".join(names))
    for rule in sorted(rules):
        print(f"{rule}  " + "  ".join(str(rules[rule].get(name, 0)) for name in names))


if __name__ == "__main__":
    main()
