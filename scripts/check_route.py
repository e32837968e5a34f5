#!/usr/bin/env python3
# Routed layout against the pending list

import argparse
import pathlib
import re
import sys


def count_violations(path):
    text = path.read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines:
        return 0
    count = sum(1 for line in lines if line.startswith("violation type"))
    if count == 0:
        raise ValueError(f"{path}: {len(lines)} lines but no 'violation type' entry")
    return count


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        match = re.match(r"worst slack (max|min) (-?[0-9.]+)$", line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    for kind in ("max", "min"):
        if kind not in slacks:
            raise ValueError(f"{path}: no 'worst slack {kind}' line")
    return slacks


def pending_keys(path):
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, item):
    """Rows that name the item itself, one of its parts, or every item of its grade."""
    grade = item.split(":")[0]
    return [key for key in keys if key == item or key.startswith(item + ":") or key == f"{grade}:*"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports, in stage order")
    parser.add_argument("--timing", required=True, help="timing report of the last routed stage")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--top", default="montargis_icp")
    args = parser.parse_args()

    failures = []
    keys = pending_keys(pathlib.Path(args.pending))

    # Read the last router report that exists
    reports = [pathlib.Path(name) for name in args.drc if pathlib.Path(name).exists()]
    if not reports:
        print(f"check_route: FAIL no router DRC report among {' '.join(args.drc)}")
        return 1
    try:
        violations = count_violations(reports[-1])
        slacks = read_slacks(pathlib.Path(args.timing))
    except (OSError, ValueError) as error:
        print(f"check_route: FAIL {error}")
        return 1
    print(f"check_route: {violations} router violations in {reports[-1]}")
    print(f"check_route: worst setup slack {slacks['max']:.1f} ps, worst hold slack {slacks['min']:.1f} ps")

    # Hold each miss to the pending list
    if violations and not listed(keys, f"{args.top}:routing"):
        failures.append(f"{violations} router violations, and no {args.top}:routing row is pending")
    for kind, name in (("max", "setup"), ("min", "hold")):
        if slacks[kind] < 0 and not listed(keys, f"{args.top}:slack"):
            failures.append(f"{name} slack {slacks[kind]:.1f} ps, and no {args.top}:slack row is pending")

    for failure in failures:
        print(f"check_route: FAIL {failure}")
    if failures:
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
