#!/usr/bin/env python3
"""Floorplan and scan check of a layout against the plan's targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the floorplan and scan plan
TARGETS = {
    "CHECK_UTILIZATION": "63.0",
    "CHECK_TOLERANCE": "1.0",
    "CHECK_MAX_UTILIZATION": "70.0",
    "CHECK_ASPECT": "1.5",
    "CHECK_CHAINS": "16",
    "CHECK_CHANNEL": "10.0",
}

CHECKS = {
    "floorplan": ["settings", "utilization", "aspect", "macro_legal", "macro_row", "keep_out", "pin_sides",
                  "routing_layers", "supply_pins", "grid_VDD", "grid_VSS"],
}
CHECKS["placed"] = CHECKS["floorplan"] + ["placement", "scan_chains", "constraint_names", "constraint_setup"]
CHECKS["routed"] = ["slice_sites"]


def section(lines, name):
    """Return the lines between a section's markers, or None when a marker is missing."""
    try:
        begin = lines.index(f"CHECK_{name}_BEGIN")
        end = lines.index(f"CHECK_{name}_END")
    except ValueError:
        return None
    return lines[begin + 1:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=sorted(CHECKS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--chains", help="chain report of the flow, compared with the traced chains")
    parser.add_argument("--slice-plan", help="planned register sites, each held to 2 um")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "montargis_icp.limits.toml"))
    parser.add_argument("--log", help="keep the session's output here")
    parser.add_argument("--threads", default=os.environ.get("FLOW_THREADS", "6"))
    args = parser.parse_args()
    if args.stage == "routed" and not args.slice_plan:
        parser.error("the routed check needs --slice-plan")

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    env = dict(os.environ)
    env.update({key: os.environ.get(key, value) for key, value in TARGETS.items()})
    env.update({
        "PLATFORM_DIR": env.get("PLATFORM_DIR", env.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"),
        "CHECK_STAGE": args.stage,
        "CHECK_DEF": args.def_file,
        "CHECK_SDC": args.sdc,
        "CHECK_TOP_LAYER": limits["routing"]["top_layer"],
        "CHECK_SLICE_PLAN": args.slice_plan or "",
    })
    print(f"check_floorplan: {args.stage} checks on {args.def_file}", flush=True)
    session = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", args.threads,
                                str(ROOT / "scripts" / "check_floorplan.tcl")],
                               env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    results = {}
    for line in session.stdout:
        line = line.rstrip("\n")
        lines.append(line)
        match = re.match(r"CHECK (\S+) (PASS|FAIL) ?(.*)$", line)
        if match:
            results[match.group(1)] = (match.group(2) == "PASS", match.group(3))
        elif line.startswith("scan: ") or line.startswith("check: "):
            print(line, flush=True)
    returncode = session.wait()
    if args.log:
        Path(args.log).write_text("\n".join(lines) + "\n")

    if args.stage == "placed":
        sdc = section(lines, "SDC")
        if sdc is not None:
            problems = [line for line in sdc if re.search(r"WARNING|ERROR|Warning|Error", line)]
            results["constraint_names"] = (not problems, "; ".join(problems[:5]) or "every name in the SDC found")
        if args.chains and "scan_chains" in results:
            traced = {int(m.group(1)): int(m.group(2))
                      for m in (re.match(r"scan: chain +(\d+) +\S+ +(\d+) flops", line) for line in lines) if m}
            reported = {}
            for line in Path(args.chains).read_text().splitlines()[1:]:
                fields = line.split()
                reported[int(fields[0])] = int(fields[2])
            if traced != reported:
                results["scan_chains"] = (False, f"traced lengths {traced} differ from the report {reported}")

    checks = CHECKS[args.stage] + (["slice_sites"] if args.slice_plan and args.stage == "placed" else [])
    failed = 0
    for name in checks:
        passed, detail = results.get(name, (False, "did not run"))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    if returncode != 0:
        print(f"FAIL session: openroad ended with {returncode}")
        print("\n".join(lines[-10:]))
        failed += 1
    passed = len(checks) - min(failed, len(checks))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
