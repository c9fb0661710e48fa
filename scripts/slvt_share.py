#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
# Physical-only cells: well taps, fillers and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = {"PLACED", "FIXED", "COVER"}


def fail(message):
    print(f"slvt_share: {message}", file=sys.stderr)
    sys.exit(1)


# COMPONENTS
def read_components(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing DEF: {path}")
    components = []
    declared = None
    statement = []
    inside = False
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if len(statement) < 4 or statement[0] != "-":
                    fail(f"{path}:{number}: cannot read component '{' '.join(statement)}'")
                status = next((word for word in statement if word in PLACED or word == "UNPLACED"), None)
                components.append((statement[1], statement[2], status))
                statement = []
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if not inside or statement:
        fail(f"{path}: COMPONENTS section is not closed")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    components = read_components(arguments.def_file)
    flavours = {}
    physical = {}
    macros = 0
    errors = []
    for name, master, status in components:
        if master in arguments.macros:
            macros += 1
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            errors.append(f"{name}: master {master} is neither a standard cell nor a listed macro")
            continue
        kind = PHYSICAL.match(master)
        if kind:
            physical[kind.group(1)] = physical.get(kind.group(1), 0) + 1
            continue
        if status not in PLACED:
            errors.append(f"{name}: {master} is not placed ({status})")
            continue
        flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
    for line in errors[:10]:
        print(f"slvt_share: {line}", file=sys.stderr)
    if errors:
        fail(f"{len(errors)} components cannot be counted")

    total = sum(flavours.values())
    if total == 0:
        fail("no placed standard cells")
    slvt = flavours.get("SL", 0)
    share = 100.0 * slvt / total

    # REPORT
    print(f"DEF {arguments.def_file}")
    print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
    for flavour in ("L", "R", "SL", "SRAM"):
        if flavour in flavours:
            print(f"{flavour:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / total:>8.2f}%")
    print(f"{'counted':<10}{total:>10}")
    excluded = ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items()))
    print(f"excluded: {excluded or 'no physical cells'}, macros {macros}")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"SLVT share {share:.2f}% against at most {arguments.limit_pct:.0f}%: {verdict}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
