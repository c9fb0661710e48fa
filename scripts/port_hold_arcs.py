#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Ports of one interface share a prefix and go on one row.
GROUPS = ("in_", "cpl_", "fab_", "cfg_")

PIN = re.compile(r'pin\("([^"]+)"\) \{(.*?)\n    \}', re.S)
TIMING = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)
VALUES = re.compile(r"values\((.*?)\);", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in GROUPS:
        if base.startswith(prefix):
            return prefix + "*"
    return base


# The first entry of each table is the hold requirement at the smallest data and clock slews.
def hold_requirements(path):
    text = open(path).read()
    groups = defaultdict(list)
    for pin in PIN.finditer(text):
        for timing in TIMING.finditer(pin.group(2)):
            body = timing.group(1)
            if "timing_type : hold_rising" not in body:
                continue
            clock = re.search(r'related_pin : "(\w+)"', body)
            tables = VALUES.findall(body)
            if not clock or not tables:
                raise ValueError(f"{path}: hold arc of {pin.group(1)} without clock or table")
            first = max(float(NUMBER.findall(table)[0]) for table in tables)
            groups[(port_group(pin.group(1)), clock.group(1))].append(first)
    if not groups:
        raise ValueError(f"{path}: no hold arc found")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Largest hold requirement of each port group in timing models.")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    try:
        tables = [(path, hold_requirements(path)) for path in args.models]
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1
    keys = sorted({key for _, groups in tables for key in groups})
    for column, (path, _) in enumerate(tables, 1):
        print(f"({column}) {path}")
    print("ports           clock     " + "".join(f"{f'({column})':>8}" for column in range(1, len(tables) + 1)))
    for key in keys:
        cells = [f"{max(groups[key]):8.1f}" if key in groups else f"{'-':>8}" for _, groups in tables]
        print(f"{key[0]:<15} {key[1]:<9} " + "".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
