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


VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}


def statements(routing):
    """Split a routing statement into its paths, each as its layer and its points or via or patch, '*' resolved."""
    result = []
    for text in re.split(r"\+ ROUTED|\bNEW\b", routing):
        text = text.strip()
        if not text:
            continue
        layer = text.split()[0]
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        via = re.search(r"\b(VIA\d\d)\w*", text)
        result.append({"layer": layer, "points": points, "via": via.group(0) if via else None,
                       "rect": "RECT" in text, "text": text})
    return result


def ordered_branch(routing, pad, old_routing):
    """Order a branch's paths so that each starts at a point known before it, from the old via on the pad, and
    leave out a via that the old wiring already has at the same place."""
    (x0, y0, x1, y1), (ox, oy) = pad
    old_vias = {(item["via"], item["points"][0]) for item in statements(old_routing) if item["via"]}
    items = [item for item in statements(routing) if not (item["via"] and (item["via"], item["points"][0]) in old_vias)]
    known = {("M1", ox, oy), ("M2", ox, oy)}
    for via, (x, y) in old_vias:
        known.update({(VIA_LAYERS[via[:5]][0], x, y), (VIA_LAYERS[via[:5]][1], x, y)})
    paths = []
    added = 0

    # Join the pad's other points of the branch to the via
    ends = sorted({point for item in items if item["layer"] == "M2" for point in item["points"]
                   if x0 <= point[0] <= x1 and y0 <= point[1] <= y1 and point != (ox, oy)})
    for x, y in ends:
        corner = [] if x == ox or y == oy else [(x, oy)]
        trail = [(ox, oy)] + corner + [(x, y)]
        paths.append("M2 " + " ".join(f"( {px} {py} )" for px, py in trail))
        known.add(("M2", x, y))
        added += 1

    # Take the paths in turn from the known points, reversing a wire where its far end is the known one
    waiting = list(items)
    while waiting:
        progress = False
        for item in list(waiting):
            layer, points = item["layer"], item["points"]
            if item["via"]:
                bottom, top = VIA_LAYERS[item["via"][:5]]
                x, y = points[0]
                if (bottom, x, y) in known or (top, x, y) in known:
                    paths.append(item["text"])
                    known.update({(bottom, x, y), (top, x, y)})
                    waiting.remove(item)
                    progress = True
            elif item["rect"]:
                if (layer, *points[0]) in known:
                    paths.append(item["text"])
                    waiting.remove(item)
                    progress = True
            elif (layer, *points[0]) in known or (layer, *points[-1]) in known:
                if (layer, *points[0]) not in known:
                    points = points[::-1]
                paths.append(layer + " " + " ".join(f"( {x} {y} )" for x, y in points))
                known.update((layer, x, y) for x, y in points)
                waiting.remove(item)
                progress = True
        if not progress:
            sys.exit(f"splice: {len(waiting)} paths of a branch reach no point of its wiring: "
                     f"{waiting[0]['text'][:60]}")
    return paths, added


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
            # Keep the tapped net's wiring and add the branch as new paths, each starting at a point that the wiring
            # already has, as a reader of the layout joins paths only there. Where the branch meets the pad at
            # another point than the old via, a path on M2 from the via to that point joins the two, within the
            # pad's metal.
            if "+ ROUTED" not in head:
                sys.exit(f"splice: tapped net {name} has no routing of its own")
            if name not in pads:
                sys.exit(f"splice: tapped net {name} has no pad in {args.joins}")
            paths, added = ordered_branch(new_routing, pads[name], routing(edited_blocks[name]))
            joined += added
            text = head + "".join(f"\n      NEW {path}" for path in paths) + " ;\n"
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
