#!/usr/bin/env python3
"""Chain lengths, inversions and clocks from the stitching report, for the scan shift testbench"""

import argparse
import pathlib
import sys

CHAINS = 16
CLOCKS = {"clk_core": 0, "clk_ring": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.report).read_text().splitlines()
    if not lines or lines[0].split()[:5] != ["chain", "clock", "length", "inversions", "first"]:
        sys.exit(f"scan chains: FAIL, {args.report} does not start with the chain table header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        try:
            index, clock, length, inversions = int(words[0]), words[1], int(words[2]), int(words[3])
        except (ValueError, IndexError):
            sys.exit(f"scan chains: FAIL, line {number} of {args.report} cannot be read: {line}")
        if clock not in CLOCKS or index in chains or not 0 <= index < CHAINS:
            sys.exit(f"scan chains: FAIL, line {number} of {args.report} names chain {index} on {clock}")
        chains[index] = (length, inversions % 2, CLOCKS[clock])
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan chains: FAIL, {args.report} lists chains {sorted(chains)}, {CHAINS} expected")

    # Write three words a chain for $readmemh: length, inversion parity, clock
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        for index in range(CHAINS):
            length, parity, clock = chains[index]
            handle.write(f"{length:x}\n{parity:x}\n{clock:x}\n")
    flops = sum(length for length, _, _ in chains.values())
    print(f"scan chains: {CHAINS} chains, {flops} flops, from {args.report}")


if __name__ == "__main__":
    main()
