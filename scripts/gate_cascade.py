#!/usr/bin/env python3
"""Reads the logs of bench runs with the cascade probe bound to every clock gate."""
import argparse
import re
import sys

LINE = re.compile(r"^CASCADE (\S+) checked (\d+) missed (\d+) foreign (\d+) first (\d+)")


def read(path, gates):
    text = open(path, errors="replace").read()
    if "BENCH PASS" not in text:
        return [f"{path}: no BENCH PASS"]
    probes = [LINE.match(line) for line in text.splitlines()]
    probes = [probe for probe in probes if probe]
    problems = []
    if len(probes) != gates:
        problems.append(f"{path}: {len(probes)} probes, expected {gates}")
    core = [probe for probe in probes if int(probe.group(4)) == 0]
    checked = sum(int(probe.group(2)) for probe in core)
    missing = [probe for probe in core if int(probe.group(3))]
    for probe in missing[:20]:
        problems.append(f"{path}: {probe.group(1)} missed {probe.group(3)} of {probe.group(2)} enabled edges, first at {probe.group(5)}")
    if len(missing) > 20:
        problems.append(f"{path}: {len(missing) - 20} more gates missed edges")
    if checked == 0:
        problems.append(f"{path}: no enabled edge was checked")
    print(f"{path}: {len(probes)} gates, {len(probes) - len(core)} on other clocks, {checked} enabled edges checked, "
          f"{len(missing)} gates missed edges")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", type=int, required=True, help="clock gates in the RTL")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    problems = [problem for path in arguments.logs for problem in read(path, arguments.gates)]
    for problem in problems:
        print(problem)
    print("gate_cascade: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
