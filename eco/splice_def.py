#!/usr/bin/env python3
"""Splice the routing of the changed nets into the edited layout."""

import argparse
import re
import sys


def net_blocks(lines):
    """Return the NETS section's span and each net's block of lines, by name."""
    start = next(k for k, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(k for k in range(start, len(lines)) if lines[k].startswith("END NETS"))
    blocks = {}
    order = []
    k = start + 1
    while k < end:
        if not lines[k].lstrip().startswith("- "):
            raise SystemExit(f"splice: unparsed line {k + 1} in NETS: {lines[k][:60]}")
        first = k
        while not lines[k].rstrip().endswith(";"):
            k += 1
        name = lines[first].split()[1]
        blocks[name] = lines[first:k + 1]
        order.append(name)
        k += 1
    return start, end, blocks, order


def routing(block):
    """Return the routing statements of a net block: from + ROUTED to the end, without the closing semicolon."""
    text = "".join(block)
    match = re.search(r"\+ ROUTED .*", text, re.S)
    if not match:
        return ""
    return match.group(0).rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the changed nets and their kinds; a branch joins the routing of the net that it taps
    changed = {}
    for line in open(args.changed):
        fields = line.split()
        if len(fields) >= 2:
            changed[fields[0]] = fields[1:]

    edited = open(args.edited).readlines()
    routed = open(args.routed).readlines()
    start, end, edited_blocks, order = net_blocks(edited)
    _, _, routed_blocks, _ = net_blocks(routed)

    spliced = 0
    for name, (kind, *rest) in changed.items():
        source = rest[0] if kind == "tapped" and rest else name
        if source not in routed_blocks:
            sys.exit(f"splice: {source} is not in {args.routed}")
        new_routing = routing(routed_blocks[source])
        if not new_routing:
            sys.exit(f"splice: {source} has no routing in {args.routed}")
        block = edited_blocks[name]
        head = "".join(block).rstrip().rstrip(";").rstrip()
        if kind == "tapped":
            # Keep the tapped net's wiring and add the branch as new paths
            if "+ ROUTED" not in head:
                sys.exit(f"splice: tapped net {name} has no routing of its own")
            text = head + "\n      NEW " + new_routing[len("+ ROUTED "):] + " ;\n"
        else:
            # A net routed again whole loses its old wiring
            if "+ ROUTED" in head:
                if kind != "whole":
                    sys.exit(f"splice: {name} still has routing in {args.edited}")
                head = head[:head.index("+ ROUTED")].rstrip()
            text = head + "\n      " + new_routing + " ;\n"
        edited_blocks[name] = [text]
        spliced += 1

    with open(args.out, "w") as out:
        out.writelines(edited[:start + 1])
        for name in order:
            out.writelines(edited_blocks[name])
        out.writelines(edited[end:])
    print(f"splice: {spliced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
