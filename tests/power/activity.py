#!/usr/bin/env python3
"""Pin activity of a netlist from a net-level dump"""

import argparse
import pathlib
import re
import sys


def read_dump(path, windows):
    """Toggle counts and high times of every dumped bit, for each dump segment."""
    names = {}
    widths = {}
    index = {}
    total = 0
    segments = []
    time = 0
    state = None
    window = None

    def close(at):
        for i in range(total):
            if state["value"][i] == "1":
                state["high"][i] += at - state["since"][i]
            elif state["value"][i] == "0":
                state["low"][i] += at - state["since"][i]
            state["since"][i] = at
        window["end"] = at

    with open(path, "rb") as dump:
        # Map the dump's codes to net bits
        for raw in dump:
            line = raw.decode()
            if line.startswith("$timescale"):
                while "$end" not in line:
                    line += next(dump).decode()
                unit = "".join(line.split()[1:-1])
                if unit != "1ps":
                    sys.exit(f"activity: FAIL, timescale {unit} where 1ps was expected")
            elif line.startswith("$var"):
                fields = line.split()
                width = int(fields[2])
                code = fields[3]
                name = fields[4]
                if width == 1:
                    bits = [name]
                else:
                    msb, lsb = (int(x) for x in re.match(r"\[(\d+):(\d+)\]", fields[5]).groups())
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                if code not in index:
                    index[code] = list(range(total, total + width))
                    widths[code] = width
                    total += width
                for position, bit in enumerate(bits):
                    names[bit] = index[code][position]
            elif line.startswith("$enddefinitions"):
                break

        state = {key: [0] * total for key in ("high", "low", "since", "toggles")}
        state["value"] = ["x"] * total
        mode = None
        scalar = {code: slots[0] for code, slots in index.items() if widths[code] == 1}

        # Count changes inside each segment between a dump start and a dump stop
        for raw in dump:
            first = raw[0]
            if first in (48, 49, 120, 122):
                if mode != "count" and mode != "set":
                    continue
                slot = scalar.get(raw[1:].strip().decode())
                if slot is None:
                    continue
                value = chr(first)
                old = state["value"][slot]
                if old == value:
                    continue
                if mode == "count":
                    if old == "1":
                        state["high"][slot] += time - state["since"][slot]
                    elif old == "0":
                        state["low"][slot] += time - state["since"][slot]
                    if old in "01" and value in "01":
                        state["toggles"][slot] += 1
                state["value"][slot] = value
                state["since"][slot] = time
            elif first == 98:
                if mode != "count" and mode != "set":
                    continue
                bits, code = raw[1:].decode().split()
                slots = index.get(code)
                if slots is None:
                    continue
                bits = bits.rjust(len(slots), "0" if bits[0] in "01" else bits[0])
                for slot, value in zip(slots, bits):
                    old = state["value"][slot]
                    if old == value:
                        continue
                    if mode == "count":
                        if old == "1":
                            state["high"][slot] += time - state["since"][slot]
                        elif old == "0":
                            state["low"][slot] += time - state["since"][slot]
                        if old in "01" and value in "01":
                            state["toggles"][slot] += 1
                    state["value"][slot] = value
                    state["since"][slot] = time
            elif first == 35:
                time = int(raw[1:])
            elif raw.startswith(b"$dumpvars") or raw.startswith(b"$dumpon"):
                window = {"start": time}
                mode = "set"
                for key in ("high", "low", "toggles"):
                    state[key] = [0] * total
            elif raw.startswith(b"$dumpoff"):
                close(time)
                segments.append((window, {key: list(state[key]) for key in ("high", "low", "toggles")}))
                mode = "off"
            elif raw.startswith(b"$end"):
                if mode == "set":
                    state["since"] = [time] * total
                    mode = "count"

    if mode == "count":
        close(time)
        segments.append((window, {key: list(state[key]) for key in ("high", "low", "toggles")}))
    if len(segments) != len(windows):
        sys.exit(f"activity: FAIL, {len(segments)} dump segments where {len(windows)} windows were expected")
    return names, segments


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


def write_saif(path, top, instances, port_bits, names, window, counts):
    duration = window["end"] - window["start"]
    missing = set()
    written = 0

    def entry(pin, net):
        slot = names.get(net)
        if slot is None:
            missing.add(net)
            return None
        high = counts["high"][slot]
        low = counts["low"][slot]
        unknown = duration - high - low
        return (f"      ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) "
                f"(TC {counts['toggles'][slot]}))\n")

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
    parser.add_argument("--dump", required=True, help="net-level dump with one segment for each window")
    parser.add_argument("--netlist", required=True, help="flat netlist with plain names")
    parser.add_argument("--windows", required=True, help="plusargs file of the dump windows")
    parser.add_argument("--out-dir", required=True, help="folder for one SAIF file per window")
    args = parser.parse_args()

    # List the windows in dump order
    bounds = dict(re.findall(r"\+(\w+)=(\d+)", pathlib.Path(args.windows).read_text()))
    windows = []
    for name in ("full", "idle"):
        if f"{name}_from_ns" not in bounds or f"{name}_to_ns" not in bounds:
            sys.exit(f"activity: FAIL, {args.windows} gives no {name} window")
        windows.append((name, bounds[f"{name}_from_ns"], bounds[f"{name}_to_ns"],
                        pathlib.Path(args.out_dir) / f"{name}.saif"))

    top, instances, port_bits = read_pins(args.netlist)
    pin_count = len(port_bits) + sum(len(pins) for _, pins in instances)
    print(f"activity: {len(instances)} instances, {pin_count} connected pins in {args.netlist}")

    print(f"activity: reading {args.dump}", flush=True)
    names, segments = read_dump(args.dump, windows)
    print(f"activity: {len(names)} net bits dumped")

    # Check each segment against its window, then write its SAIF
    for (name, start_ns, end_ns, saif), (window, counts) in zip(windows, segments):
        start_ps = round(float(start_ns) * 1000)
        end_ps = round(float(end_ns) * 1000)
        if abs(window["start"] - start_ps) > 1 or abs(window["end"] - end_ps) > 1:
            sys.exit(f"activity: FAIL, {name} segment runs {window['start']} to {window['end']} ps, "
                     f"expected {start_ps} to {end_ps} ps")
        written, missing = write_saif(saif, top, instances, port_bits, names, window, counts)
        toggles = sum(counts["toggles"])
        print(f"activity: {name} window {start_ns} to {end_ns} ns, {toggles} toggles, "
              f"{written} of {pin_count} pins written to {saif}, {len(missing)} nets not dumped")


if __name__ == "__main__":
    main()
