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


def wire_length(routing, units):
    """Return the length in um of the path segments of a routing statement."""
    length = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", routing):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", segment)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return length / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lengths", help="write each changed net's new wire length here")
    parser.add_argument("--joins", help="the routing session's taps: each tapped net's pad and via")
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

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(edited[:200])).group(1))

    # Each tapped net's pad and old via, in database units
    pads = {}
    if args.joins:
        for line in open(args.joins):
            fields = line.split()
            if fields[0] == "pad":
                values = [round(float(value) * units) for value in fields[2:8]]
                pads[fields[1]] = (values[0:4], (values[4], values[5]))
    joined = 0
    lengths = []
    spliced = 0
    for name, (kind, *rest) in changed.items():
        source = rest[0] if kind == "tapped" and rest else name
        if source not in routed_blocks:
            sys.exit(f"splice: {source} is not in {args.routed}")
        new_routing = routing(routed_blocks[source])
        if not new_routing:
            sys.exit(f"splice: {source} has no routing in {args.routed}")
        lengths.append((name, kind, wire_length(new_routing, units)))
        block = edited_blocks[name]
        head = "".join(block).rstrip().rstrip(";").rstrip()
        if kind == "tapped":
            # Keep the tapped net's wiring and add the branch as new paths. Where the branch meets the pad at another
            # point than the old via, a path from the via to that point joins the two in the wire graph, within the
            # pad's metal.
            if "+ ROUTED" not in head:
                sys.exit(f"splice: tapped net {name} has no routing of its own")
            text = head + "\n      NEW " + new_routing[len("+ ROUTED "):]
            if name in pads:
                (x0, y0, x1, y1), (ox, oy) = pads[name]
                ends = set()
                for x, y in re.findall(r"M2 \(\s*(-?\d+)\s+(-?\d+)\s*\)", new_routing):
                    if x0 <= int(x) <= x1 and y0 <= int(y) <= y1 and (int(x), int(y)) != (ox, oy):
                        ends.add((int(x), int(y)))
                for x, y in sorted(ends):
                    if y == oy:
                        text += f"\n      NEW M2 ( {ox} {oy} ) ( {x} * )"
                    elif x == ox:
                        text += f"\n      NEW M2 ( {ox} {oy} ) ( * {y} )"
                    else:
                        text += f"\n      NEW M2 ( {ox} {oy} ) ( {x} * ) ( * {y} )"
                    joined += 1
            text += " ;\n"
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
    print(f"splice: {spliced} nets spliced into {args.out}, {sum(length for _, _, length in lengths):.1f} um of new wire, "
          f"{joined} branches joined to their old via by a path on its pad")
    if args.lengths:
        with open(args.lengths, "w") as out:
            out.write("net,kind,new_wire_um\n")
            for name, kind, length in sorted(lengths):
                out.write(f"{name},{kind},{length:.2f}\n")


if __name__ == "__main__":
    main()
