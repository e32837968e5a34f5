#!/usr/bin/env python3
"""Clock-gated flop share and SLVT cell share of a netlist"""

import argparse
import pathlib
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_ring")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB\dx|INV|CKINV)")


def read_directions(lef_paths):
    """Output pins of each cell master, from the LEF views"""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    """Instances of the top module: (name, cell, {pin: net})"""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        instances.append((name, cell, pins))
    return text, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF views, for pin directions")
    parser.add_argument("--check", choices=["gated", "slvt"], required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent: gated at least, SLVT at most")
    args = parser.parse_args()

    print(f"{args.check} share: reading {args.netlist}")
    text, instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"{args.check} share: FAIL, no instances read from {args.netlist}")
    outputs = read_directions(args.lef)

    if args.check == "slvt":
        counted = [cell for _, cell, _ in instances if cell.endswith(("_L", "_R", "_SL")) and not PHYSICAL.match(cell)]
        slvt = sum(1 for cell in counted if cell.endswith("_SL"))
        skipped = len(instances) - len(counted)
        share = 100.0 * slvt / len(counted)
        print(f"slvt share: {len(counted)} standard cells ({skipped} tap, fill and macro instances left out), "
              f"{slvt} SLVT")
        print(f"slvt share: {share:.2f}% SLVT, limit at most {args.limit:.2f}%")
        verdict = share <= args.limit
        print(f"slvt share: {'PASS' if verdict else 'FAIL'}")
        sys.exit(0 if verdict else 1)

    # Map each net to the pin that drives it
    drivers = {}
    for name, cell, pins in instances:
        if cell not in outputs:
            sys.exit(f"gated share: FAIL, cell {cell} of {name} is in no LEF view")
        for pin in outputs[cell]:
            net = pins.get(pin)
            if net:
                drivers[net] = (name, cell, pins)
    cells_by_name = {name: (cell, pins) for name, cell, pins in instances}

    # Trace each flop's clock back through buffers and inverters
    flops = [(name, cell, pins) for name, cell, pins in instances if FLOP.match(cell)]
    if not flops:
        sys.exit("gated share: FAIL, the netlist has no flops")
    gated = 0
    by_root = {}
    for name, cell, pins in flops:
        net = pins.get("CLK")
        hops = 0
        while True:
            if net is None:
                sys.exit(f"gated share: FAIL, flop {name} has no clock connection")
            if net in CLOCK_PORTS:
                root = net
                break
            driver = drivers.get(net)
            if driver is None:
                sys.exit(f"gated share: FAIL, clock net {net} of flop {name} has no driver")
            driver_name, driver_cell, driver_pins = driver
            if CLOCK_GATE.match(driver_cell):
                root = "clock gate"
                gated += 1
                break
            if not PASS_THROUGH.match(driver_cell) or hops > 64:
                sys.exit(f"gated share: FAIL, clock of flop {name} comes from {driver_cell} {driver_name}, "
                         "neither a clock gate, a buffer nor a clock port")
            inputs = [pin for pin in driver_pins if pin not in outputs[driver_cell]]
            net = driver_pins[inputs[0]]
            hops += 1
        by_root[root] = by_root.get(root, 0) + 1

    share = 100.0 * gated / len(flops)
    for root, count in sorted(by_root.items()):
        print(f"gated share: {count:6d} flops clocked from {root}")
    print(f"gated share: {gated} of {len(flops)} flops behind clock gates, {share:.2f}%, limit at least "
          f"{args.limit:.2f}%")
    verdict = share >= args.limit
    print(f"gated share: {'PASS' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
