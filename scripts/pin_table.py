#!/usr/bin/env python3
# Pin table of a DEF

import argparse
import re
import sys
from pathlib import Path

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = ["west", "south", "east", "north", "top"]

# Orientation of a pin shape about its placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(path):
    """Yield the header and PINS statements of a DEF as token lists, and stop at the end of the pins."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            for token in line.replace("(", " ( ").replace(")", " ) ").split():
                if token == ";":
                    yield tokens
                    tokens = []
                    continue
                tokens.append(token)
                if len(tokens) == 2 and tokens[0] == "END":
                    yield tokens
                    if tokens[1] == "PINS":
                        return
                    tokens = []
    if tokens:
        yield tokens


def points(tokens):
    """Return the (x, y) pairs in parentheses."""
    numbers = []
    pairs = []
    inside = False
    for token in tokens:
        if token == "(":
            inside = True
            numbers = []
        elif token == ")":
            inside = False
            if len(numbers) >= 2:
                pairs.append((float(numbers[0]), float(numbers[1])))
        elif inside:
            numbers.append(token)
    return pairs


def parse_pin(tokens):
    """Return the name and the shapes of one pin statement, each shape a layer and a box in DEF units."""
    name = tokens[1]
    ports = []
    current = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            arguments = tokens[index + 2:end]
            if keyword == "PORT" or current is None and keyword in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                current = {"shapes": [], "origin": None, "orient": "N"}
                ports.append(current)
            if keyword in ("LAYER", "POLYGON"):
                corners = points(arguments)
                if not corners:
                    raise ValueError(f"pin {name}: {keyword} without coordinates")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                current["shapes"].append((arguments[0], min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = points(arguments)
                if not origin:
                    raise ValueError(f"pin {name}: {keyword} without a location")
                current["origin"] = origin[0]
                current["orient"] = arguments[-1]
            index = end
        else:
            index += 1

    shapes = []
    for port in ports:
        if port["origin"] is None:
            continue
        turn = TRANSFORMS.get(port["orient"])
        if turn is None:
            raise ValueError(f"pin {name}: unknown orientation {port['orient']}")
        origin_x, origin_y = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                           origin_x + max(ax, bx), origin_y + max(ay, by)))
    return name, shapes


def read_def(path):
    units = None
    die = None
    pins = []
    in_pins = False
    for tokens in statements(path):
        if not tokens:
            continue
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            corners = points(tokens)
            die = (min(x for x, _ in corners), min(y for _, y in corners),
                   max(x for x, _ in corners), max(y for _, y in corners))
        elif tokens[0] == "PINS":
            in_pins = True
        elif tokens == ["END", "PINS"]:
            break
        elif in_pins and tokens[0] == "-":
            pins.append(parse_pin(tokens))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA statement")
    if not pins:
        raise ValueError(f"{path}: no PINS section")
    return units, die, pins


def side_of(box, die):
    """Name the edge that a shape touches, or 'top' for a pin inside the outline."""
    _, x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "top"


def pin_rows(units, die, pins):
    rows = []
    for name, shapes in pins:
        if not shapes:
            raise ValueError(f"pin {name}: not placed")
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            rows.append({
                "name": name,
                "side": side_of(shape, die),
                "layer": layer,
                "x": (x0 + x1) / 2 / units,
                "y": (y0 + y1) / 2 / units,
            })
    return rows


def group_rows(rows):
    """Merge the bits of a bus, and the shapes of one pin, that share a side and a layer."""
    groups = {}
    for row in rows:
        match = BUS_BIT.match(row["name"])
        stem, bit = (match.group(1), int(match.group(2))) if match else (row["name"], None)
        key = (stem, row["side"], row["layer"])
        group = groups.setdefault(key, {"bits": [], "xs": [], "ys": [], "count": 0})
        if bit is not None:
            group["bits"].append(bit)
        group["xs"].append(row["x"])
        group["ys"].append(row["y"])
        group["count"] += 1

    merged = []
    for (stem, side, layer), group in groups.items():
        name = stem
        if group["bits"]:
            name = f"{stem}[{max(group['bits'])}:{min(group['bits'])}]"
        merged.append({
            "name": name,
            "side": side,
            "layer": layer,
            "count": group["count"],
            "x": span(group["xs"]),
            "y": span(group["ys"]),
            "order": (SIDES.index(side), min(group["xs"]) if side in ("south", "north", "top") else min(group["ys"])),
        })
    merged.sort(key=lambda row: row["order"])
    return merged


def span(values):
    low, high = min(values), max(values)
    if abs(high - low) < 5e-4:
        return f"{low:.3f}"
    return f"{low:.3f} to {high:.3f}"


def format_table(rows, columns, rst):
    cells = [[str(row[column]) if not isinstance(row[column], float) else f"{row[column]:.3f}"
              for column in columns] for row in rows]
    widths = [max(len(column), *(len(line[i]) for line in cells)) for i, column in enumerate(columns)]
    lines = []
    if rst:
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
        lines.append(rule)
        lines.extend("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells)
        lines.append(rule)
    else:
        lines.append("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
        lines.extend("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the pins of a DEF with their side, layer and position.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--group", action="store_true", help="one row for each bus, with the span of its pins")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    arguments = parser.parse_args()

    print(f"pin_table: reading {arguments.def_file}", file=sys.stderr)
    try:
        units, die, pins = read_def(arguments.def_file)
        rows = pin_rows(units, die, pins)
    except (OSError, ValueError) as error:
        print(f"pin_table: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"pin_table: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(pins)} pins, {len(rows)} shapes", file=sys.stderr)

    if arguments.group:
        table = format_table(group_rows(rows), ["name", "side", "layer", "count", "x", "y"], arguments.rst)
    else:
        rows.sort(key=lambda row: (SIDES.index(row["side"]),
                                   row["x"] if row["side"] in ("south", "north", "top") else row["y"]))
        table = format_table(rows, ["name", "side", "layer", "x", "y"], arguments.rst)
    print(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
