#!/usr/bin/env python3
"""Full-load and idle windows of the workload"""

import argparse
import re
import sys

FIGURES = ("full_load_start_ns", "full_load_end_ns", "idle_start_ns", "idle_end_ns")


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"windows: FAIL, {path} gives no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="workload log with the window figures")
    parser.add_argument("--out", required=True, help="file of simulator plusargs")
    args = parser.parse_args()

    figures = read_figures(args.log)
    plusargs = []
    for name, start, end in (("full", figures["full_load_start_ns"], figures["full_load_end_ns"]),
                             ("idle", figures["idle_start_ns"], figures["idle_end_ns"])):
        if end <= start:
            sys.exit(f"windows: FAIL, {name} window {start} to {end} ns is empty")
        print(f"windows: {name} window {start} to {end} ns")
        plusargs += [f"+{name}_from_ns={start}", f"+{name}_to_ns={end}"]
    with open(args.out, "w") as out:
        out.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
