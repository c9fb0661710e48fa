#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import cell_library  # noqa: E402

MACRO_ENABLES = {"fakeram7_128x64": ["probe_ce"], "fakeregfile_64x64": ["probe_ren", "probe_wen"]}


def fail(message):
    print(f"gate_sim: {message}", file=sys.stderr)
    sys.exit(1)


def read_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path.read_text(errors="replace")


# FILE LISTS
# The bench files come from design.json, so the netlist runs the same testbench as the RTL.
# The RTL package stays in, because the bench takes its sizes from it, and follows the cell
# models so that it gets their time unit.
def write_files(arguments):
    if not Path(arguments.netlist).is_file():
        fail(f"missing netlist: {arguments.netlist}")
    for path in arguments.macro_models + arguments.harness:
        read_file(path, "source")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(cell_library(arguments.cell_models, arguments.flavours.split()))
    files = [str(out / "cells.v"), *arguments.macro_models, arguments.netlist]
    if arguments.bench:
        design = json.loads(read_file(arguments.design, "design description"))
        package = [name for name in design["files"] if name.endswith("_pkg.sv")]
        if not package:
            fail(f"{arguments.design} lists no RTL package")
        files = files[:1] + package + files[1:] + design["bench"]["files"]
    files += arguments.harness
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"gate_sim: {len(files)} files in {out / 'files.f'}")


# ACTIVITY WINDOW
# The simulator's time is in ps, as is the SDC's, which takes the Liberty time unit.
def clock_period(sdc, clock):
    text = read_file(sdc, "constraints")
    match = re.search(rf"^\s*create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)", text, re.M)
    if not match:
        fail(f"{sdc}: no create_clock for {clock}")
    return float(match.group(1))


def check_window(arguments):
    log = read_file(arguments.log, "simulation log")
    problems = []
    period = 0.0
    opened = re.search(r"^WINDOW open cycle (\d+) time (\d+)", log, re.M)
    closed = re.search(r"^WINDOW close cycle (\d+) time (\d+) cycles (\d+)", log, re.M)
    if not opened or not closed:
        problems.append("the activity window did not open and close")
    elif int(closed.group(3)) < arguments.min_cycles:
        problems.append(f"the window holds {closed.group(3)} cycles, fewer than {arguments.min_cycles}")
    else:
        period = (int(closed.group(2)) - int(opened.group(2))) / int(closed.group(3))
        target = clock_period(arguments.sdc, arguments.clock)
        if abs(period - target) > 0.01 * target:
            problems.append(f"{arguments.clock} ran at {period:.1f} ps in the window, the SDC gives {target:g}")
    if re.search(r"BENCH FAIL|^\[\d+\] ERROR ", log, re.M):
        problems.append("the bench reported a failure")
    if arguments.bench_pass and "BENCH PASS" not in log:
        problems.append("the bench did not report a pass")
    if not Path(arguments.vcd).is_file() or Path(arguments.vcd).stat().st_size == 0:
        problems.append(f"no activity in {arguments.vcd}")
    for line in problems:
        print(f"gate_sim: {arguments.log}: {line}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"gate_sim: window of {closed.group(3)} cycles of {period:.1f} ps from cycle {opened.group(1)} in {arguments.vcd}")


# MACRO ENABLES
def check_enables(arguments):
    log = read_file(arguments.log, "simulation log")
    netlist = read_file(arguments.netlist, "netlist")
    expected = 0
    for macro, probes in MACRO_ENABLES.items():
        expected += len(probes) * len(re.findall(rf"^\s*{macro}\s", netlist, re.M))
    if expected == 0:
        fail(f"no macro in {arguments.netlist}")
    probes = re.findall(r"^ENABLE (\S+) checked (\d+) asserted (\d+) first (\d+)", log, re.M)
    problems = []
    if len(probes) != expected:
        problems.append(f"{len(probes)} enable probes reported, {expected} expected")
    for path, checked, asserted, first in probes:
        if int(checked) < arguments.min_cycles:
            problems.append(f"{path}: {checked} cycles checked, fewer than {arguments.min_cycles}")
        if int(asserted) != 0:
            problems.append(f"{path}: asserted or unknown in {asserted} cycles, first at {first} ps")
    if "BENCH PASS" not in log:
        problems.append("the idle run did not report a pass")
    for line in problems[:40]:
        print(f"idle_macro_check: {line}", file=sys.stderr)
    if problems:
        print(f"idle_macro_check: FAIL, {len(problems)} problems", file=sys.stderr)
        sys.exit(1)
    cycles = min(int(checked) for _, checked, _, _ in probes)
    print(f"idle_macro_check: PASS, {expected} macro enables low in each of {cycles} core cycles after reset")


# X CHECK
def check_unknowns(arguments):
    log = read_file(arguments.log, "simulation log")
    ports = re.findall(r"^XCHECK port (\S+) unknown in (\d+) of (\d+) cycles", log, re.M)
    for line in re.findall(r"^XCHECK .*$", log, re.M):
        print(line)
    if not ports:
        fail("no port was checked")
    bad = [name for name, unknown, _ in ports if int(unknown) != 0]
    if bad or not re.search(r"^XCHECK PASS", log, re.M):
        fail(f"unknown after reset: {', '.join(bad) or 'no pass reported'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--netlist", required=True)
    files.add_argument("--cell-models", required=True)
    files.add_argument("--flavours", default="R L SL")
    files.add_argument("--macro-models", nargs="*", default=[])
    files.add_argument("--harness", nargs="+", required=True)
    files.add_argument("--bench", action="store_true")
    files.add_argument("--design", default="design.json")
    files.add_argument("--out", required=True)

    window = commands.add_parser("window")
    window.add_argument("--log", required=True)
    window.add_argument("--vcd", required=True)
    window.add_argument("--min-cycles", type=int, default=1000)
    window.add_argument("--bench-pass", action="store_true")
    window.add_argument("--sdc", required=True)
    window.add_argument("--clock", default="clk_core")

    enables = commands.add_parser("enables")
    enables.add_argument("--log", required=True)
    enables.add_argument("--netlist", required=True)
    enables.add_argument("--min-cycles", type=int, default=4000)

    unknowns = commands.add_parser("unknowns")
    unknowns.add_argument("--log", required=True)

    arguments = parser.parse_args()
    {"files": write_files, "window": check_window, "enables": check_enables,
     "unknowns": check_unknowns}[arguments.command](arguments)


if __name__ == "__main__":
    main()
