#!/usr/bin/env python3
"""Idle over full-load standard-cell power"""

import argparse
import json
import pathlib
import re
import sys

from windows import read_figures

GROUPS = ("Sequential", "Combinational", "Clock")
DUMP_LABELS = {"full": "full-load", "idle": "idle"}


def fail(message):
    print(f"idle-power: FAIL, {message}")
    sys.exit(1)


def read_power(path):
    """Standard-cell and macro power in mW from a JSON power report."""
    if not path.is_file():
        fail(f"no power report {path}")
    groups = json.loads(path.read_text())
    for name in GROUPS + ("Macro", "Total"):
        if name not in groups:
            fail(f"{path} has no {name} group")
    cells = {kind: 1000.0 * sum(groups[name][kind] for name in GROUPS)
             for kind in ("internal", "switching", "leakage", "total")}
    cells["macro"] = 1000.0 * groups["Macro"]["total"]
    cells["pad"] = 1000.0 * groups["Pad"]["total"]
    return cells


def read_annotation(path):
    """Annotated and unannotated pin counts from an activity annotation report."""
    if not path.is_file():
        fail(f"no annotation report {path}")
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or "unannotated" not in counts:
        fail(f"{path} gives no saif and unannotated pin counts")
    return counts["saif"], counts["saif"] + counts["unannotated"]


def read_corner(path):
    text = pathlib.Path(path).read_text(errors="replace")[:20000]
    fields = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        if not match:
            fail(f"{path} gives no {key}")
        fields[key] = float(match.group(1))
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the power run")
    parser.add_argument("--windows", required=True, help="plusargs file of the dump windows")
    parser.add_argument("--gate-log", required=True, help="log of the gate-level workload")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--parasitic-annotation", help="annotation report of extracted parasitics")
    parser.add_argument("--name-map", required=True, help="names of the simulated netlist")
    parser.add_argument("--liberty", required=True, help="one typical Liberty file, for the corner")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load in %%")
    parser.add_argument("--min-annotated", type=float, required=True, help="smallest annotated pin share in %%")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)

    # Check the gate-level run and that each dump window lies inside its own window
    log = pathlib.Path(args.gate_log).read_text()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        fail(f"the gate-level workload did not pass, see {args.gate_log}")
    figures = read_figures(args.gate_log)
    dump = dict(re.findall(r"\+(\w+)=(\d+)", pathlib.Path(args.windows).read_text()))
    windows = {
        "full": (figures["full_load_start_ns"], figures["full_load_end_ns"],
                 int(dump["full_from_ns"]), int(dump["full_to_ns"])),
        "idle": (figures["idle_start_ns"], figures["idle_end_ns"],
                 int(dump["idle_from_ns"]), int(dump["idle_to_ns"])),
    }
    for name, (start, end, dump_from, dump_to) in windows.items():
        if not start <= dump_from < dump_to <= end:
            fail(f"{name} dump {dump_from} to {dump_to} ns is outside the gate-level window {start} to {end} ns")
        if f"power dump: {DUMP_LABELS[name]} window ends" not in log:
            fail(f"the gate-level log shows no end of the {name} dump window")

    power = {name: read_power(folder / f"{name}.power.json") for name in windows}
    annotated = {name: read_annotation(folder / f"{name}.annotation.txt") for name in windows}
    corner = read_corner(args.liberty)

    # Check that extracted parasitics cover the nets
    unannotated_drivers = None
    if args.parasitic_annotation:
        text = pathlib.Path(args.parasitic_annotation).read_text()
        match = re.search(r"Found (\d+) unannotated drivers", text)
        if not match:
            fail(f"{args.parasitic_annotation} gives no count of unannotated drivers")
        unannotated_drivers = int(match.group(1))
        with open(args.name_map) as names:
            nets = sum(1 for line in names if line.startswith("net "))
        if unannotated_drivers > 0.01 * nets:
            fail(f"{unannotated_drivers} of {nets} nets have no extracted parasitics")
    if power["full"]["total"] <= 0:
        fail("full-load standard-cell power is not positive")
    ratio = 100.0 * power["idle"]["total"] / power["full"]["total"]
    shares = {name: 100.0 * pins / total for name, (pins, total) in annotated.items()}

    # Write the report
    lines = [
        "Idle and full-load standard-cell power of montargis_icp",
        "",
        f"layout       {args.layout}",
        f"parasitics   {args.parasitics}" + ("" if unannotated_drivers is None
                                               else f" ({unannotated_drivers} drivers without parasitics)"),
        f"corner       TT, {corner['nom_voltage']:.2f} V, {corner['nom_temperature']:.0f} C (typical Liberty)",
        "activity     gate-level workload from a random start state, zero delay, per net over each dump window",
        "scope        standard cells (sequential, combinational and clock groups), without the SRAM macros",
        "",
        f"{'window':<8}{'run window ns':>18}{'dumped ns':>18}{'annotated pins':>24}"
        f"{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'cells mW':>10}{'macros mW':>11}",
    ]
    for name, (start, end, dump_from, dump_to) in windows.items():
        cells = power[name]
        pins, total = annotated[name]
        lines.append(
            f"{name:<8}{f'{start} to {end}':>18}{f'{dump_from} to {dump_to}':>18}"
            f"{f'{pins}/{total} {shares[name]:.3f}%':>24}"
            f"{cells['internal']:>13.3f}{cells['switching']:>14.3f}{cells['leakage']:>12.4f}"
            f"{cells['total']:>10.3f}{cells['macro']:>11.3f}")
    lines += [
        "",
        "Each dump window is the middle part of its run window, since both run windows are steady state.",
        "",
        f"idle / full load  {ratio:.2f}%  (limit {args.limit:g}%)",
        f"annotated pins    {min(shares.values()):.3f}%  (at least {args.min_annotated:g}%)",
    ]
    verdicts = []
    if ratio > args.limit:
        verdicts.append(f"idle power is {ratio:.2f}% of full load, over the {args.limit:g}% limit")
    for name, share in shares.items():
        if share < args.min_annotated:
            verdicts.append(f"{name} window annotates {share:.3f}% of pins, under {args.min_annotated:g}%")
    lines.append("")
    lines.append("IDLE POWER " + ("FAIL: " + "; ".join(verdicts) if verdicts else "PASS"))

    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    print(report, end="")
    sys.exit(1 if verdicts else 0)


if __name__ == "__main__":
    main()
