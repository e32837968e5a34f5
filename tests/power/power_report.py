#!/usr/bin/env python3
"""Idle over full-load standard-cell power"""

import argparse
import json
import pathlib
import re
import sys

from windows import read_figures

GROUPS = {"Clock": "clock network", "Sequential": "sequential", "Combinational": "combinational"}
LABELS = {"full": "full load", "idle": "idle"}


def fail(message):
    print(f"idle-power: FAIL, {message}")
    sys.exit(1)


def read_power(path):
    """Dynamic power of each standard-cell group and their leakage, in mW, from a JSON power report."""
    if not path.is_file():
        fail(f"no power report {path}")
    groups = json.loads(path.read_text())
    for name in list(GROUPS) + ["Total"]:
        if name not in groups:
            fail(f"{path} has no {name} group")
    power = {name: 1000.0 * (groups[name]["internal"] + groups[name]["switching"]) for name in GROUPS}
    power["leakage"] = 1000.0 * sum(groups[name]["leakage"] for name in GROUPS)
    power["total"] = 1000.0 * sum(groups[name]["total"] for name in GROUPS)
    return power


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
    parser.add_argument("--windows", required=True, help="plusargs file of the windows")
    parser.add_argument("--gate-log", required=True, help="log of the gate-level workload")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--parasitic-annotation", help="annotation report of extracted parasitics")
    parser.add_argument("--name-map", required=True, help="names of the simulated netlist")
    parser.add_argument("--netlist", required=True, help="simulated netlist, for the SRAM count")
    parser.add_argument("--sram-mw", type=float, required=True, help="power of one SRAM in mW")
    parser.add_argument("--liberty", required=True, help="one typical Liberty file, for the corner")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load in %%")
    parser.add_argument("--min-annotated", type=float, required=True, help="smallest annotated pin share in %%")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)

    # Check the gate-level run and that it gave the same windows as the RTL run
    log = pathlib.Path(args.gate_log).read_text()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        fail(f"the gate-level workload did not pass, see {args.gate_log}")
    figures = read_figures(args.gate_log)
    counted = dict(re.findall(r"\+(\w+)=(\d+)", pathlib.Path(args.windows).read_text()))
    windows = {
        "full": (figures["full_load_start_ns"], figures["full_load_end_ns"],
                 int(counted["full_from_ns"]), int(counted["full_to_ns"])),
        "idle": (figures["idle_start_ns"], figures["idle_end_ns"],
                 int(counted["idle_from_ns"]), int(counted["idle_to_ns"])),
    }
    for name, (start, end, count_from, count_to) in windows.items():
        if (start, end) != (count_from, count_to):
            fail(f"{name} activity counted over {count_from} to {count_to} ns, but the gate-level window is "
                 f"{start} to {end} ns")
        if f"power dump: {'full-load' if name == 'full' else 'idle'} window ends" not in log:
            fail(f"the gate-level log shows no end of the {name} window")

    power = {name: read_power(folder / f"{name}.power.json") for name in windows}
    annotated = {name: read_annotation(folder / f"{name}.annotation.txt") for name in windows}
    corner = read_corner(args.liberty)
    srams = len(re.findall(r"^\s*fakeram\w*\s+\w+\s*\(", pathlib.Path(args.netlist).read_text(), re.M))

    # Check that extracted parasitics cover the nets
    unannotated_drivers = None
    open_outputs = 0
    if args.parasitic_annotation:
        text = pathlib.Path(args.parasitic_annotation).read_text()
        match = re.search(r"Found (\d+) unannotated drivers", text)
        if not match:
            fail(f"{args.parasitic_annotation} gives no count of unannotated drivers")
        open_match = re.search(r"Found (\d+) open outputs", text)
        if not open_match:
            fail(f"{args.parasitic_annotation} gives no count of open outputs")
        open_outputs = int(open_match.group(1))
        if open_outputs > int(match.group(1)):
            fail(f"{args.parasitic_annotation} counts more open outputs than unannotated drivers")
        # An output on no net has no wire to extract, so only the other drivers count against the nets
        unannotated_drivers = int(match.group(1)) - open_outputs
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
        f"run          {args.run}, commit {args.commit}",
        f"layout       {args.layout}",
        f"parasitics   {args.parasitics}" + ("" if unannotated_drivers is None
                                               else f" ({unannotated_drivers} drivers without parasitics, "
                                                     f"{open_outputs} open outputs apart)"),
        f"corner       TT, {corner['nom_voltage']:.2f} V, {corner['nom_temperature']:.0f} C (typical Liberty)",
        "activity     gate-level workload from a random start state, zero delay, toggles of every net over each "
        "whole window",
        "",
        f"{'window':<11}{'from ns':>9}{'to ns':>9}{'annotated pins':>25}",
    ]
    for name, (start, end, _, _) in windows.items():
        pins, total = annotated[name]
        lines.append(f"{LABELS[name]:<11}{start:>9}{end:>9}{f'{pins}/{total} {shares[name]:.3f}%':>25}")
    lines += ["", f"{'mW':<11}" + "".join(f"{label:>16}" for label in GROUPS.values())
              + f"{'leakage':>16}{'total':>16}"]
    for name in windows:
        figures = [power[name][group] for group in GROUPS] + [power[name]["leakage"], power[name]["total"]]
        lines.append(f"{LABELS[name]:<11}" + "".join(f"{figure:>16.3f}" for figure in figures))
    lines += [
        "",
        "Clock network, sequential and combinational are dynamic power (internal and switching), leakage is that "
        "of all three.",
        f"SRAMs        {srams} x {args.sram_mw:g} mW = {srams * args.sram_mw:g} mW, apart from the standard cells",
        "",
        f"idle / full load  {ratio:.2f}%  (limit {args.limit:g}%)",
        f"annotated pins    {min(shares.values()):.3f}%  (at least {args.min_annotated:g}%)",
    ]
    verdicts = []
    if ratio > args.limit:
        verdicts.append(f"idle power is {ratio:.2f}% of full load, over the {args.limit:g}% limit")
    for name, share in shares.items():
        if share < args.min_annotated:
            verdicts.append(f"{LABELS[name]} window annotates {share:.3f}% of pins, under {args.min_annotated:g}%")
    lines.append("")
    lines.append("IDLE POWER " + ("FAIL: " + "; ".join(verdicts) if verdicts else "PASS"))

    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    print(report, end="")
    sys.exit(1 if verdicts else 0)


if __name__ == "__main__":
    main()
