#!/usr/bin/env python3
"""Hand-off netlists against each other"""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SUPPLIES = {"VDD", "VSS", ""}


def read_cells(path):
    """Return {instance: (master, connected nets)} of a flat netlist."""
    print(f"reading {path}", flush=True)
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        nets = {net.strip() for _, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\")] = (master, nets)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logical", required=True, help="netlist without physical cells")
    parser.add_argument("--physical", required=True, help="netlist with physical cells and supplies")
    parser.add_argument("--routed", help="netlist that the layout flow wrote from the same database")
    args = parser.parse_args()

    logical = read_cells(args.logical)
    physical = read_cells(args.physical)
    faults = []

    # Compare the cells that both hold
    missing = sorted(set(logical) - set(physical))
    if missing:
        faults.append(f"cells of the logical netlist missing from the physical one: {len(missing)}, "
                      f"e.g. {missing[0]}")
    changed = sorted(name for name in set(logical) & set(physical) if logical[name][0] != physical[name][0])
    if changed:
        faults.append(f"cells with another master in the physical netlist: {len(changed)}, e.g. {changed[0]}")

    # Find the physical cells: those connected to the supplies alone
    extra = set(physical) - set(logical)
    wired = sorted(name for name in extra if not physical[name][1] <= SUPPLIES)
    if wired:
        faults.append(f"cells with signals missing from the logical netlist: {len(wired)}, e.g. {wired[0]}")
    dropped = sorted(name for name in logical if physical[name][1] and physical[name][1] <= SUPPLIES)
    if dropped:
        faults.append(f"cells without signals left in the logical netlist: {len(dropped)}, e.g. {dropped[0]}")
    masters = Counter(physical[name][0] for name in extra if physical[name][1] <= SUPPLIES)
    for master, count in sorted(masters.items()):
        print(f"views: physical cell {master}: {count}")

    # Hold the physical netlist to the one of the layout flow
    if args.routed:
        routed = read_cells(args.routed)
        differ = set(routed) ^ set(physical)
        differ |= {name for name in set(routed) & set(physical) if routed[name][0] != physical[name][0]}
        if differ:
            faults.append(f"cells that differ from {args.routed}: {len(differ)}, e.g. {sorted(differ)[0]}")
        else:
            print(f"views: {args.routed} holds the same {len(routed)} cells")

    for fault in faults:
        print(f"views: FAIL netlists, {fault}")
    if faults:
        sys.exit(1)
    print(f"views: PASS netlists, {len(logical)} cells without and {len(physical)} with physical cells, "
          f"which differ in exactly the {len(extra)} physical cells")


if __name__ == "__main__":
    main()
