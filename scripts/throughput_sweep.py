#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

FIGURES = ("lines_per_cycle", "trackers_per_home", "round_trip_cycles")


def read_run(round_trip, path):
    path = Path(path)
    if not path.is_file():
        return None, f"R = {round_trip}: missing log {path}"
    lines = path.read_text(errors="replace").splitlines()
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in FIGURES:
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                return None, f"R = {round_trip}: {path}: cannot read '{line}'"
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return None, f"R = {round_trip}: {path}: no FIGURE {', '.join(missing)}"
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        return None, f"R = {round_trip}: {path}: the run did not pass"

    # the homes must have answered at the round trip that the run was given
    if abs(figures["round_trip_cycles"] - round_trip) > 0.5:
        return None, f"R = {round_trip}: {path}: mean round trip {figures['round_trip_cycles']:.2f} cycles"
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("ROUND_TRIP", "LOG"))
    parser.add_argument("--goal", type=float, default=0.99, help="least ratio to the formula")
    parser.add_argument("--out", required=True, help="table file")
    arguments = parser.parse_args()

    rows = []
    problems = []
    for round_trip, path in arguments.run:
        figures, problem = read_run(int(round_trip), path)
        if problem:
            problems.append(problem)
            rows.append(f"{round_trip:>10}{'-':>17}{'-':>20}{'-':>9}  not measured")
            continue
        trackers = figures["trackers_per_home"]
        formula = min(1.0, 16.0 * trackers / int(round_trip))
        ratio = figures["lines_per_cycle"] / formula
        verdict = "pass" if ratio >= arguments.goal else "miss"
        if verdict == "miss":
            problems.append(f"R = {round_trip}: ratio {ratio:.3f}, goal {arguments.goal}")
        rows.append(f"{round_trip:>10}{figures['lines_per_cycle']:>17.4f}{formula:>20.4f}{ratio:>9.3f}  {verdict}")

    # TABLE
    header = f"{'R cycles':>10}{'lines per cycle':>17}{'min(1, 16 T / R)':>20}{'ratio':>9}  goal {arguments.goal}"
    table = "\n".join([header] + rows) + "\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(table)
    print(table, end="")
    for problem in problems:
        print(f"throughput_sweep: {problem}", file=sys.stderr)
    if problems:
        print("throughput_sweep: FAIL", file=sys.stderr)
        sys.exit(1)
    print("throughput_sweep: PASS")


if __name__ == "__main__":
    main()
