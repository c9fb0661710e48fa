#!/usr/bin/env python3
"""CI gate on the routed design: the flow's own reports, held to the open items in signoff/pending."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

LEVEL = "dws"
RESETS = {"rst_core_n", "rst_cfg_n", "trst_n"}


def read_summary(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"{path}:{number}: '{fields[1]}' is not a number")
    return values


def read_pending(path):
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(item, pending):
    return any(fnmatch.fnmatchcase(item, key) for key in pending)


def scene_item(scene, check):
    # Functional scenes carry the corner name alone, the test modes MODE_CORNER.
    mode, _, corner = scene.rpartition("_")
    return f"{LEVEL}:slack:{check}/{mode or 'func'}/{corner.upper()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    # The router's reports in the order of the routing runs; markers count from the last.
    parser.add_argument("--drc", nargs="+", default=["route_drc.rpt", "eco_drc.rpt", "eco_setup_drc.rpt"])
    args = parser.parse_args()

    summary_file = args.reports / "routed_summary.txt"
    drc_files = [args.reports / name for name in args.drc]
    setup_file = args.reports / "routed_check_setup.txt"
    log_files = [args.logs / f"{name}.log" for name in ("extract", "routed_timing_SS", "routed_timing_TT", "routed_timing_FF")]
    for path in [summary_file, setup_file, args.pending] + drc_files + log_files:
        if not path.exists():
            sys.exit(f"missing input: {path}")

    summary = read_summary(summary_file)
    pending = read_pending(args.pending)
    failures = []

    # ROUTING
    # The detailed route leaves its markers, and the routing after the last repair its own.
    markers = sum(1 for line in drc_files[-1].read_text().splitlines() if line.startswith("violation type"))
    print(f"router DRC markers after the last routing: {markers}")
    if markers and not listed(f"{LEVEL}:routing:rules/*", pending) and "route_drc" not in pending:
        failures.append(f"{markers} router DRC markers")

    for key in ("unrouted_nets", "unconstrained_endpoints", "grid_VDD_unconnected", "grid_VSS_unconnected"):
        if key not in summary:
            sys.exit(f"{summary_file}: no {key} line")
        print(f"{key}: {summary[key]:g}")
        if summary[key] != 0:
            failures.append(f"{key} {summary[key]:g}")

    # CONSTRAINTS
    # Unconstrained endpoints are counted above, by the flow's own sorting of the timer's list.
    # The reset pins have no input delay because set_max_delay bounds them; every other warning
    # of the constraint check fails.
    setup_text = setup_file.read_text().splitlines()
    warnings = []
    for index, line in enumerate(setup_text):
        if not line.startswith("Warning"):
            continue
        names = []
        for follow in setup_text[index + 1:]:
            if follow.startswith("Warning") or not follow.strip():
                break
            names.append(follow.strip())
        print(f"constraint check: {line} {' '.join(names[:5])}")
        if "unconstrained endpoints" in line:
            continue
        if "missing set_input_delay" in line and set(names) <= RESETS:
            continue
        warnings.append(line)
    if warnings:
        failures.append(f"{len(warnings)} warnings from the constraint check")

    unmatched = [line for log_file in log_files for line in log_file.read_text().splitlines()
                 if re.search(r"\bSTA-\d+\b", line) and re.search(r"not found|matches nothing|no objects", line)]
    for line in unmatched:
        print(f"unmatched constraint: {line}")
    if unmatched:
        failures.append(f"{len(unmatched)} constraints that match nothing")

    # SLACK
    scenes = sorted({key[:-len("_setup_ns")] for key in summary if key.endswith("_setup_ns")})
    if not scenes:
        sys.exit(f"{summary_file}: no slack by scene")
    for scene in scenes:
        for check in ("setup", "hold"):
            key = f"{scene}_{check}_ns"
            if key not in summary:
                sys.exit(f"{summary_file}: no {key} line")
            slack = summary[key]
            item = scene_item(scene, check)
            state = "met"
            if slack < 0:
                state = "pending" if listed(item, pending) else "FAILS"
                if state == "FAILS":
                    failures.append(f"{item} {slack * 1000:.1f} ps")
            print(f"{item:32s} {slack * 1000:8.1f} ps  {state}")

    if failures:
        print("route gate FAILED: " + "; ".join(failures))
        return 1
    print("route gate passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
