#!/usr/bin/env python3
"""Hold padding table: the chains of hold cells by path class, with setup at SS and hold at FF."""

import argparse
import collections
import csv
import statistics
import sys


def lef_areas(paths):
    """Area in um2 of every macro of the LEF files, by name without the library suffix."""
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    areas[kind(name)] = float(words[1]) * float(words[3])
                    name = None
    return areas


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["endpoint"]] = row
    return rows


def kind(master):
    return master.split("_ASAP7")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="table of hold_padding.tcl at SS")
    parser.add_argument("--fast", required=True, help="table of hold_padding.tcl at FF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the areas")
    parser.add_argument("--name", default="", help="run name for the heading")
    args = parser.parse_args()

    print(f"hold_padding: reading {args.slow} and {args.fast}")
    area_of = lef_areas(args.lef)
    slow = read(args.slow)
    fast = read(args.fast)
    if not slow or set(slow) != set(fast):
        print("hold_padding: FAIL, the two corners list different loads")
        return 1

    # Count each chain's cells once, in the class of its first load
    groups = collections.defaultdict(
        lambda: {"loads": 0, "cells": collections.Counter(), "setup": [], "hold_ss": [], "hold_ff": []})
    seen_chains = set()
    for endpoint, row in slow.items():
        group = groups[row["class"]]
        group["loads"] += 1
        group["setup"].append(float(row["slack_setup_ps"]))
        group["hold_ss"].append(float(row["slack_hold_ps"]))
        group["hold_ff"].append(float(fast[endpoint]["slack_hold_ps"]))
        if row["chain"] in seen_chains:
            continue
        seen_chains.add(row["chain"])
        for item in row["cells"].split(","):
            master, count = item.rsplit(":", 1)
            group["cells"][kind(master)] += int(count)

    print(f"\nHold padding of {args.name}\n")
    header = f"{'class':10} {'loads':>6} {'cells':>6} {'area um2':>9}  {'by kind':52} " \
             f"{'setup SS min/median':>20} {'hold SS min/median':>20} {'hold FF min/median':>20}"
    print(header)
    total_cells = 0
    total_area = 0.0
    for name in sorted(groups):
        group = groups[name]
        cells = sum(group["cells"].values())
        area = sum(area_of.get(master, 0.0) * count for master, count in group["cells"].items())
        missing = [master for master in group["cells"] if master not in area_of]
        if missing:
            print(f"hold_padding: FAIL, no area for {', '.join(missing)}")
            return 1
        kinds = " ".join(f"{master} {count}" for master, count in sorted(group["cells"].items()))
        spread = [f"{min(group[key]):.1f} / {statistics.median(group[key]):.1f}"
                  for key in ("setup", "hold_ss", "hold_ff")]
        print(f"{name:10} {group['loads']:6d} {cells:6d} {area:9.1f}  {kinds:52} "
              f"{spread[0]:>20} {spread[1]:>20} {spread[2]:>20}")
        total_cells += cells
        total_area += area
    print(f"{'all':10} {len(slow):6d} {total_cells:6d} {total_area:9.1f}")
    print("\nSlack in ps through each load of a chain; loads are the first cells after it.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
