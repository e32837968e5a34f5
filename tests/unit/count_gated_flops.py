#!/usr/bin/env python3
# Share of flops behind clock gates in a flattened Yosys JSON netlist

import argparse
import json
import sys

FLOP_TYPES = ("$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$aldff", "$sdffce", "$adffe", "$dffsr")


def width(cell):
    value = cell["parameters"]["WIDTH"]
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--name", default="design")
    parser.add_argument("--min", type=float, default=92.0, help="least gated share in percent")
    args = parser.parse_args()
    design = json.load(open(args.netlist))
    tops = [m for m in design["modules"].values() if m["attributes"].get("top")]
    if len(tops) != 1:
        print("FAIL: {}: expected one top module, found {}".format(args.name, len(tops)))
        sys.exit(1)
    top = tops[0]
    if "clk" not in top["ports"]:
        print("FAIL: {}: no clk port".format(args.name))
        sys.exit(1)
    clock = set(top["ports"]["clk"]["bits"])
    gated = 0
    ungated = 0
    for cell in top["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        if cell["connections"]["CLK"][0] in clock:
            ungated += width(cell)
        else:
            gated += width(cell)
    if gated + ungated == 0:
        print("FAIL: {}: no flops found".format(args.name))
        sys.exit(1)
    share = 100.0 * gated / (gated + ungated)
    verdict = "PASS" if share >= args.min else "FAIL"
    print("{}: {}: {} flops, {} behind clock gates ({:.1f}%, least {:.1f}%)".format(
        verdict, args.name, gated + ungated, gated, share, args.min))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
