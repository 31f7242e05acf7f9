#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = []
    inside = False
    declared = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not match:
                    fail(f"unreadable COMPONENTS line: {line.strip()}")
                declared = int(match.group(1))
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    fail(f"unreadable component line: {line.strip()}")
                masters.append(match.group(2))
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", default=r"^fakeram7_", help="masters that are macros, not cells")
    args = parser.parse_args()

    macro = re.compile(args.macros)
    counts = {name: 0 for name in VT_NAMES.values()}
    for master in read_components(args.def_file):
        if macro.search(master) or PHYSICAL_ONLY.match(master):
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            fail(f"cell master {master} has no known threshold voltage")
        counts[VT_NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"{args.def_file} has no standard cells")
    share = 100.0 * counts["SLVT"] / total
    print(f"{'Vt':<6}{'cells':>10}{'share %':>10}")
    for name, count in counts.items():
        print(f"{name:<6}{count:>10}{100.0 * count / total:>10.1f}")
    print(f"{'total':<6}{total:>10}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f}% against a limit of {args.limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
