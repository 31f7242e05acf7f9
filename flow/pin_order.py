#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        sys.exit("pin_order: the DEF has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())

    rows = []
    for block in pins.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name:
            continue
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)", block)
        if not (layer and place):
            sys.exit(f"pin_order: pin {name.group(1)} has no layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name.group(1), layer.group(1), x / scale, y / scale))

    if not rows:
        sys.exit("pin_order: no signal pins found")
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.out, "w") as out:
        out.write("edge,pin,layer,x_um,y_um\n")
        for edge, _, name, layer, x, y in rows:
            out.write(f"{edge},{name},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin_order: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    main()
