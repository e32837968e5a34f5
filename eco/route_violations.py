#!/usr/bin/env python3
"""Sort the router's violations of the change's routing session into those that the layout keeps and those that
only the session has."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--joins", required=True)
    parser.add_argument("--margin-um", type=float, default=0.5)
    parser.add_argument("--taps", help="the routing session's list of nets and their taps")
    parser.add_argument("--avoid", help="add here the taps of the tapped nets that a violation names")
    args = parser.parse_args()

    # Pins that the session took off a tapped net, and the tap pin boxes, whose own wiring the session left out
    pins = set()
    taps = {}
    for line in open(args.joins):
        fields = line.split()
        if fields[0] == "pin":
            pins.add((fields[1], fields[2]))
        elif fields[0] in ("tap", "pad"):
            taps[fields[1]] = [float(value) for value in fields[2:6]]
        else:
            sys.exit(f"route_violations: unparsed line in {args.joins}: {line.strip()}")

    # Read each violation: type, sources and box
    text = open(args.report).read()
    entries = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"route_violations: {text.count('violation type:')} violations, {len(entries)} parsed")

    kept = []
    session = {"pin": 0, "tap": 0, "area": 0}
    for kind, sources, x0, y0, x1, y1, layer in entries:
        nets = re.findall(r"net:(\S+)", sources)
        iterms = re.findall(r"iterm:(\S+)", sources)
        box = [float(x0), float(y0), float(x1), float(y1)]
        # A tapped net's wiring touching a pin that the session took off it: one net in the layout
        if len(nets) == 1 and len(iterms) == 1 and (nets[0], iterms[0]) in pins:
            session["pin"] += 1
            continue
        # Min area of a tapped net's own wiring, which the session holds apart from the pins taken off the net.
        # In the layout the net is whole again, and sign-off's routing and DRC checks judge it there.
        if kind == "Min Area" and len(nets) == 1 and not iterms and nets[0] in taps:
            session["area"] += 1
            continue
        # A tapped net's own shapes next to its tap, where the session leaves out the via that the layout keeps
        if len(nets) == 1 and not iterms and nets[0] in taps and all(
                box[k] >= taps[nets[0]][k] - args.margin_um if k < 2 else box[k] <= taps[nets[0]][k] + args.margin_um
                for k in range(4)):
            session["tap"] += 1
            continue
        kept.append(f"{kind} {sources} at ({x0}, {y0}) on {layer}")

    print(f"route_violations: {len(entries)} in the session: {session['pin']} on pins taken off a tapped net, "
          f"{session['tap']} within {args.margin_um} um of a tap pin, {session['area']} of minimum area on tapped nets, "
          f"{len(kept)} left")
    for line in kept:
        print(f"route_violations: {line}")

    # A tapped net in a violation gets another tap in the next session
    if args.avoid and kept:
        tap_pins = {}
        for line in open(args.taps):
            fields = line.split()
            if len(fields) >= 4 and fields[1] == "tapped":
                tap_pins[fields[0]] = fields[3]
        with open(args.avoid, "a") as avoid:
            for line in kept:
                for net in re.findall(r"net:(\S+)", line):
                    if net in tap_pins:
                        avoid.write(f"{net} {tap_pins[net]}\n")
                        print(f"route_violations: {net} is tapped elsewhere than {tap_pins[net]} in the next session")
    sys.exit(1 if kept else 0)


if __name__ == "__main__":
    main()
