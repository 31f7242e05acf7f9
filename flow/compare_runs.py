#!/usr/bin/env python3
"""Compare the figures and check verdicts of two sign-off reports (report.json).

Prints the number of figures that are equal, each figure that differs or is missing on one
side, and each check whose status differs. Exits 1 if a report can't be read or has no
figures or checks, so that a missing report is never taken as a match.
"""
import argparse
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_runs: can't read {path}: {error}")
    figures = report.get("figures")
    checks = report.get("checks")
    if not figures or not checks:
        sys.exit(f"compare_runs: {path} has no figures or no checks")
    values = {}
    for name, value in figures.items():
        if isinstance(value, dict):
            value = value.get("value")
        values[name] = value
    return report, values, {name: check.get("status") for name, check in checks.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="report.json of the earlier run")
    parser.add_argument("second", help="report.json of the later run")
    parser.add_argument("--names", nargs=2, default=["first", "second"], help="run names for the table")
    args = parser.parse_args()
    first, first_values, first_checks = load(args.first)
    second, second_values, second_checks = load(args.second)

    print(f"verdict: {args.names[0]} {first.get('verdict')}, {args.names[1]} {second.get('verdict')}; "
          f"release bars: {args.names[0]} {first.get('release')}, {args.names[1]} {second.get('release')}")
    equal = 0
    differs = []
    for name in sorted(set(first_values) | set(second_values)):
        a = first_values.get(name, "(missing)")
        b = second_values.get(name, "(missing)")
        if a == b:
            equal += 1
        else:
            differs.append((name, a, b))
    print(f"figures: {equal} equal, {len(differs)} differ or are missing on one side")
    for name, a, b in differs:
        print(f"  figure {name}: {args.names[0]} {a}, {args.names[1]} {b}")
    for name in sorted(set(first_checks) | set(second_checks)):
        a = first_checks.get(name, "(missing)")
        b = second_checks.get(name, "(missing)")
        if a != b:
            print(f"  check {name}: {args.names[0]} {a}, {args.names[1]} {b}")
    print(f"checks: {sum(first_checks.get(n) == second_checks.get(n) for n in first_checks)} of "
          f"{len(first_checks)} with the same status")


if __name__ == "__main__":
    main()
