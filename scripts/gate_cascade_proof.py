#!/usr/bin/env python3
"""Proves, for every clock gate behind another gate, that its enable implies the enable or test
enable of the gate ahead, in any state of the registers and any input."""
import argparse
import json
import os
import re
import subprocess
import sys


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--blackbox", required=True, help="stub of the clock gate wrapper")
    parser.add_argument("--liberty", nargs="*", default=[], help="macro views, read as black boxes")
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--children", type=int, required=True, help="gates behind another gate, expected")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    files = [f for f in json.load(open(arguments.design))["files"] if not f.endswith("dws_clock_gate.sv")]
    problems = []
    children_total = 0
    for module in arguments.modules:
        netlist = os.path.join(arguments.out, f"{module}.json")
        # Registers become inputs, so the proof holds in any state that scan or a fault can load.
        script = "".join(f"read_liberty -lib {lib}; " for lib in arguments.liberty)
        script += (f"read_slang {' '.join(files)} {arguments.blackbox} --top {module}; hierarchy -top {module}; "
                   f"proc; flatten; memory; opt_clean; expose -evert-dff; opt_clean; write_json {netlist}")
        if run(["yosys", "-p", script], os.path.join(arguments.out, f"{module}.read.log")):
            problems.append(f"{module}: the RTL was not read")
            continue
        design = json.load(open(netlist))
        body = design["modules"][module]
        gates = {name: cell["connections"] for name, cell in body["cells"].items() if cell["type"] == "dws_clock_gate"}
        ahead = {}
        for name, pins in gates.items():
            ahead[tuple(pins["gclk"])] = name
        groups = {}
        for name, pins in gates.items():
            parent = ahead.get(tuple(pins["clk"]))
            if parent:
                groups.setdefault(parent, []).append(name)
        commands = []
        for number, (parent, children) in enumerate(sorted(groups.items())):
            children_total += len(children)
            body["netnames"][f"proof_ahead_en_{number}"] = {"bits": gates[parent]["en"], "hide_name": 0}
            body["netnames"][f"proof_ahead_test_{number}"] = {"bits": gates[parent]["test_en"], "hide_name": 0}
            body["netnames"][f"proof_behind_{number}"] = {
                "bits": [gates[child]["en"][0] for child in children], "hide_name": 0}
            commands.append(f"log PROOF {parent} {len(children)}; "
                            f"sat -set proof_ahead_en_{number} 0 -set proof_ahead_test_{number} 0 "
                            f"-prove proof_behind_{number} 0")
        # Gates and macros leave with their outputs free.
        for name in [name for name, cell in body["cells"].items() if not cell["type"].startswith("$")]:
            del body["cells"][name]
        prepared = os.path.join(arguments.out, f"{module}.proof.json")
        json.dump(design, open(prepared, "w"))
        log = os.path.join(arguments.out, f"{module}.proof.log")
        run(["yosys", "-p", f"read_json {prepared}; " + "; ".join(commands)], log)
        text = open(log).read()
        verdicts = re.findall(r"^PROOF (\S+) (\d+)\n(?:.*\n)*?.*(SUCCESS!|FAIL!)", text, re.M)
        for parent, count, verdict in verdicts:
            print(f"{module}: {count} gates behind {parent}: {'proved' if verdict == 'SUCCESS!' else 'FAILED'}")
            if verdict != "SUCCESS!":
                problems.append(f"{module}: an enable behind {parent} is not covered by its enable")
        if len(verdicts) != len(groups):
            problems.append(f"{module}: {len(verdicts)} proofs ended of {len(groups)}")
    if children_total != arguments.children:
        problems.append(f"{children_total} gates behind another gate, expected {arguments.children}")
    for problem in problems:
        print(problem)
    print("gate_cascade_proof: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
