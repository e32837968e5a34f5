#!/usr/bin/env python3
"""Pin activity of a netlist from its net toggle counts"""

import argparse
import pathlib
import re
import sys


def read_counts(path):
    """Window bounds in ps, and the toggles, high and low time of each counted net."""
    with open(path) as counts:
        header = counts.readline()
        match = re.match(r"window (\d+) (\d+) ps, (\d+) nets$", header.strip())
        if not match:
            sys.exit(f"activity: FAIL, {path} has no window line")
        start, end, count = (int(field) for field in match.groups())
        nets = {}
        for line in counts:
            name, toggles, high, low = line.split()
            nets[name] = (int(toggles), int(high), int(low))
    if len(nets) != count:
        sys.exit(f"activity: FAIL, {path} holds {len(nets)} nets where its header gives {count}")
    return {"start": start, "end": end}, nets


def read_pins(path):
    """Instance pins and the nets on them, from a flat netlist."""
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                connections += [(f"{pin}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits)]
            elif net:
                connections.append((pin, net))
        instances.append((name, connections))
    ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M)
    port_bits = []
    for msb, lsb, name in ports:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            port_bits += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            port_bits.append(name)
    return module.group(1), instances, port_bits


def saif_name(name):
    return re.sub(r"([\[\]/.\\])", r"\\\1", name)


def write_saif(path, top, instances, port_bits, nets, window):
    duration = window["end"] - window["start"]
    missing = set()
    written = 0

    def entry(pin, net):
        if net not in nets:
            missing.add(net)
            return None
        toggles, high, low = nets[net]
        unknown = duration - high - low
        return f"      ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n"

    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "montargis_icp")\n'
                   '(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        saif.write(f"(DURATION {duration})\n(INSTANCE {top}\n  (NET\n")
        for bit in port_bits:
            line = entry(bit, bit)
            if line:
                saif.write(line)
                written += 1
        saif.write("  )\n")
        for name, pins in instances:
            lines = [line for line in (entry(pin, net) for pin, net in pins) if line]
            if not lines:
                continue
            written += len(lines)
            saif.write(f"  (INSTANCE {name}\n    (NET\n{''.join(lines)}    )\n  )\n")
        saif.write(")\n)\n")
    return written, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist with plain names")
    parser.add_argument("--windows", required=True, help="plusargs file of the windows")
    parser.add_argument("--dir", required=True, help="folder of the toggle counts, and of one SAIF file per window")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)

    # List the windows
    bounds = dict(re.findall(r"\+(\w+)=(\d+)", pathlib.Path(args.windows).read_text()))
    windows = []
    for name in ("full", "idle"):
        if f"{name}_from_ns" not in bounds or f"{name}_to_ns" not in bounds:
            sys.exit(f"activity: FAIL, {args.windows} gives no {name} window")
        windows.append((name, int(bounds[f"{name}_from_ns"]), int(bounds[f"{name}_to_ns"])))

    top, instances, port_bits = read_pins(args.netlist)
    pin_count = len(port_bits) + sum(len(pins) for _, pins in instances)
    print(f"activity: {len(instances)} instances, {pin_count} connected pins in {args.netlist}")

    # Check each count against its window, then write its SAIF
    for name, start_ns, end_ns in windows:
        path = folder / f"{name}.toggles"
        if not path.is_file():
            sys.exit(f"activity: FAIL, no toggle counts {path}")
        window, nets = read_counts(path)
        if abs(window["start"] - 1000 * start_ns) > 1 or abs(window["end"] - 1000 * end_ns) > 1:
            sys.exit(f"activity: FAIL, {name} counts run {window['start']} to {window['end']} ps, "
                     f"expected {1000 * start_ns} to {1000 * end_ns} ps")
        saif = folder / f"{name}.saif"
        written, missing = write_saif(saif, top, instances, port_bits, nets, window)
        toggles = sum(counts[0] for counts in nets.values())
        print(f"activity: {name} window {start_ns} to {end_ns} ns, {len(nets)} nets, {toggles} toggles, "
              f"{written} of {pin_count} pins written to {saif}, {len(missing)} nets not counted")


if __name__ == "__main__":
    main()
