#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

FIELDS = ("standard_mw", "macro_mw", "total_mw", "annotated_pct", "parasitics", "corner")


def fail(message):
    print(f"power_ratios: {message}", file=sys.stderr)
    sys.exit(1)


def read_result(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing result: {path}")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 2 or words[0] not in FIELDS:
            fail(f"{path}:{number}: cannot read '{line}'")
        values[words[0]] = words[1]
    missing = [field for field in FIELDS if field not in values]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    for field in FIELDS[:4]:
        try:
            values[field] = float(values[field])
        except ValueError:
            fail(f"{path}: {field} is not a number")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="result of the full-load run")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "RESULT", "LIMIT_PCT"))
    parser.add_argument("--full-name", default="workload")
    parser.add_argument("--inform", action="store_true", help="print the ratios without judging the limits")
    arguments = parser.parse_args()

    full = read_result(arguments.full)
    if full["standard_mw"] <= 0.0:
        fail("full-load standard-cell power is not positive")

    rows = [(arguments.full_name, full, None)]
    for name, path, limit in arguments.run:
        rows.append((name, read_result(path), float(limit)))

    # TABLE
    print(f"{'run':<10}{'corner':>7}{'standard mW':>13}{'macro mW':>11}{'ratio':>9}{'limit':>8}{'annotated':>11}  parasitics")
    failed = []
    for name, values, limit in rows:
        ratio = values["standard_mw"] / full["standard_mw"]
        limit_text = "-" if limit is None else f"{limit:.0f}%"
        print(f"{name:<10}{values['corner']:>7}{values['standard_mw']:>13.3f}{values['macro_mw']:>11.3f}{100.0 * ratio:>8.1f}%"
              f"{limit_text:>8}{values['annotated_pct']:>10.1f}%  {values['parasitics']}")
        if values["parasitics"] != full["parasitics"]:
            failed.append(f"{name}: parasitics '{values['parasitics']}' differ from the full-load run's")
        if values["corner"] != full["corner"]:
            failed.append(f"{name}: corner {values['corner']} differs from the full-load run's")
        if limit is not None and 100.0 * ratio > limit and not arguments.inform:
            failed.append(f"{name}: {100.0 * ratio:.1f}% of full-load standard-cell power, limit {limit:.0f}%")
    for line in failed:
        print(f"power_ratios: {line}", file=sys.stderr)
    if failed:
        print("power_ratios: FAIL", file=sys.stderr)
        sys.exit(1)
    print("power_ratios: PASS" if not arguments.inform else f"power_ratios: {full['corner']} for comparison, limits not judged")


if __name__ == "__main__":
    main()
