#!/usr/bin/env python3
"""Reads the logs of bench runs with the cascade probe bound to every clock gate."""
import argparse
import re
import sys

LINE = re.compile(r"^CASCADE (\S+)\.probe_cascade checked (\d+) missed (\d+) foreign (\d+) first (\d+)$")


def read(path, gates, other_clock, enabled):
    text = open(path, errors="replace").read()
    problems = []
    if "BENCH PASS" not in text:
        problems.append(f"{path}: no BENCH PASS")
    probes = [LINE.match(line) for line in text.splitlines() if line.startswith("CASCADE ")]
    if None in probes:
        problems.append(f"{path}: a probe line that does not parse")
        probes = [probe for probe in probes if probe]
    if len(probes) != gates:
        problems.append(f"{path}: {len(probes)} probes, expected {gates}")
    checked = 0
    missing = []
    for probe in probes:
        gate = probe.group(1).split(".", 2)[-1]
        foreign = int(probe.group(4)) > 0
        if foreign != any(gate == name or gate.endswith("." + name) for name in other_clock):
            problems.append(f"{path}: {gate} {'rises' if foreign else 'never rises'} while clk_core is low")
            continue
        if foreign:
            continue
        checked += int(probe.group(2))
        if int(probe.group(2)):
            enabled.add(gate)
        if int(probe.group(3)):
            missing.append(probe)
    for probe in missing[:20]:
        problems.append(f"{path}: {probe.group(1)} missed {probe.group(3)} of {probe.group(2)} enabled edges, "
                        f"first at {probe.group(5)}")
    if len(missing) > 20:
        problems.append(f"{path}: {len(missing) - 20} more gates missed edges")
    if checked == 0:
        problems.append(f"{path}: no enabled edge was checked")
    print(f"{path}: {len(probes)} gates, {checked} enabled edges checked, {len(missing)} gates missed edges")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", type=int, required=True, help="clock gates in the RTL")
    parser.add_argument("--other-clock", nargs="*", default=[], help="gates on another clock, by instance path")
    parser.add_argument("--runs", type=int, required=True, help="bench runs expected")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    problems = []
    if len(arguments.logs) != arguments.runs:
        problems.append(f"{len(arguments.logs)} logs, expected {arguments.runs}")
    enabled = set()
    for path in arguments.logs:
        problems += read(path, arguments.gates, arguments.other_clock, enabled)
    never = arguments.gates - len(arguments.other_clock) - len(enabled)
    print(f"gates never enabled in any run, so not judged: {never}")
    for problem in problems:
        print(problem)
    print("gate_cascade: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
