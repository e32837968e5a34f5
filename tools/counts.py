#!/usr/bin/env python3
# Cell counts of a synthesized netlist

import collections
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
netlist = folder / "montargis_icp.v"
print(f"counting {netlist}")

# Read every instance of a library cell in the flat netlist
instance = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL|SRAM)|fakeram7_\w+)\s+(\\\S+|\S+)\s*\(")
cells = []
for line in netlist.read_text().splitlines():
    match = instance.match(line)
    if match:
        cells.append((match[1], match[2].lstrip("\\")))
if not cells:
    sys.exit(f"no cells found in {netlist}")

macros = [name for cell, name in cells if cell.startswith("fakeram")]
standard = [(cell, name) for cell, name in cells if not cell.startswith("fakeram")]
flops = [cell for cell, _ in standard if re.match(r"(DFF|SDF|ASYNC)", cell)]
gates = [cell for cell, _ in standard if cell.startswith("ICG")]
flavours = collections.Counter(cell.rsplit("_", 1)[1] for cell, _ in standard)

# Group by the top-level instance, and within it by the next instance down, with array indexes folded
def split_path(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return "(top)", "", ""
    for depth, part in enumerate(parts[1:-1], 1):
        if part.startswith("u_"):
            path = ".".join(parts[1:depth + 1])
            return parts[0], re.sub(r"\[\d+\]", "[*]", path), path
    return parts[0], "", ""


units = collections.Counter()
unit_flops = collections.Counter()
inner = collections.defaultdict(collections.Counter)
copies = collections.defaultdict(set)
for cell, name in standard:
    unit, part, path = split_path(name)
    units[unit] += 1
    unit_flops[unit] += bool(re.match(r"(DFF|SDF|ASYNC)", cell))
    inner[unit][part] += 1
    copies[unit, part].add(path)

print(f"{'unit':36} {'cells':>8} {'flops':>7}")
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:36} {count:8d} {unit_flops[unit]:7d}")
    for part, number in sorted(inner[unit].items(), key=lambda item: -item[1]):
        if part and number >= 100:
            print(f"  {part + f' x {len(copies[unit, part])}':34} {number:8d}")

total = len(standard)
print()
print(f"standard cells {total}, macros {len(macros)}, flops {len(flops)}, clock gates {len(gates)}")
print("flavours " + ", ".join(f"{name} {count} ({100 * count / total:.1f}%)" for name, count in sorted(flavours.items())))
if 100 * flavours["SL"] / total > 35:
    print(f"SLVT share {100 * flavours['SL'] / total:.1f}% is over the 35% of the Vt plan")
