#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_HEADER = "chain position instance clock cell"
FLUSH_BITS = 96
TOP = "scan_flush_tb"


def fail(message):
    print(f"scan_flush: {message}", file=sys.stderr)
    sys.exit(1)


def read_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path.read_text()


# CHAIN LIST
def read_chains(path):
    lines = read_file(path, "chain list").splitlines()
    if not lines or lines[0].strip() != CHAIN_HEADER:
        fail(f"{path}: first line is not '{CHAIN_HEADER}'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, instance, clock, cell = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
        if cell.startswith("SDFH"):
            kind = "flop"
        elif cell.startswith("DLL"):
            kind = "lockup"
        else:
            fail(f"{path}:{number}: {cell} is neither a scan flop nor a lockup latch")
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            fail(f"{path}:{number}: position {position} of chain {chain} out of order")
        elements.append((instance, clock, kind))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 without gaps")
    for chain, elements in chains.items():
        if elements[0][2] != "flop" or elements[-1][2] != "flop":
            fail(f"{path}: chain {chain} starts or ends on a lockup latch")
    return chains


# NETLIST
def netlist_ports(text, top):
    match = re.search(rf"^module {top}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"module {top} has no ports in the netlist")
    return ports


def netlist_instances(text):
    return set(name.replace("\\", "")
               for name in re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(", text, re.M))


# CELL MODELS
# The kit models each Vt flavour alike, but ships the R flavour only, and every file repeats the
# primitives: one file takes the primitives once and the modules in each flavour. The physical
# cells (taps) have empty models of their own.
def cell_library(model_dir, flavours):
    primitives = {}
    modules = []
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(model_dir) / "empty.v"]
    if len(files) < 2 or not files[-1].is_file():
        fail(f"no cell models in {model_dir}")
    for path in files:
        text = path.read_text()
        for body, name in re.findall(r"^(primitive\s+(\w+).*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, body)
        modules.extend(re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M))
    lines = ["`timescale 1ns/1ps"]
    lines.extend(primitives.values())
    for flavour in flavours:
        lines.extend(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for module in modules)
    return "\n\n".join(lines) + "\n"


# TESTBENCH
# Each chain shifts its own pattern, 0011 repeated at a phase of its own and then a one that walks
# by the chain number, so two chains that swapped segments fail too. A chain of L flops shows
# input bit n at its output after edge n + L, inverted when L is odd; a lockup latch adds no edge.
def testbench(ports, chains):
    lengths = [sum(kind == "flop" for _, _, kind in chains[chain]) for chain in sorted(chains)]
    count = len(lengths)
    connections = []
    for direction, name, width in ports:
        if name in ("clk_core", "clk_cfg"):
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    length_list = ", ".join(str(length) for length in lengths)
    port_list = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module {TOP};
  localparam int CHAINS = {count};
  localparam int BITS = {FLUSH_BITS};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam int EDGES = {max(lengths)} + BITS;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;
  int index;
  logic expected;

  dws dut (
{port_list}
  );

  function automatic logic pattern(int chain, int index);
    if (index < 0 || index >= BITS) return 1'b0;
    if (index < 64) return 1'(((index + chain) >> 1) & 1);
    return 1'(index - 64 == chain);
  endfunction

  initial begin
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      scan_in[chain] = pattern(chain, 0);
    end
    #5;
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - LENGTH[chain];
        if (index >= 0 && index < BITS) begin
          expected = pattern(chain, index) ^ 1'(LENGTH[chain] & 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("FLUSH chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
      #1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FLUSH chain %0d length %0d checked %0d errors %0d", chain, LENGTH[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != BITS) failed++;
    end
    if (failed != 0) $error("FLUSH FAIL: %0d chains", failed);
    else $display("FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
"""


def prepare(arguments):
    chains = read_chains(arguments.chains)
    text = read_file(arguments.netlist, "netlist")
    ports = netlist_ports(text, arguments.top)
    names = {name for _, name, _ in ports}
    for port in ("clk_core", "clk_cfg", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in names:
            fail(f"the netlist has no port {port}")
    instances = netlist_instances(text)
    for chain, elements in chains.items():
        for instance, _, _ in elements:
            if instance.replace("\\", "") not in instances:
                fail(f"chain {chain}: {instance} is not in the netlist")
    for macro in arguments.macro_models:
        read_file(macro, "macro model")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(cell_library(arguments.cell_models, arguments.flavours.split()))
    (out / f"{TOP}.sv").write_text(testbench(ports, chains))
    files = [str(out / "cells.v"), *arguments.macro_models, str(Path(arguments.netlist)), str(out / f"{TOP}.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_flush: {len(chains)} chains, {sum(len(e) for e in chains.values())} elements, "
          f"files in {out}")


# RESULT
def check(arguments):
    chains = read_chains(arguments.chains)
    log = read_file(arguments.log, "simulation log")
    results = {}
    for chain, length, checked, errors in re.findall(
            r"FLUSH chain (\d+) length (\d+) checked (\d+) errors (\d+)", log):
        results[int(chain)] = (int(length), int(checked), int(errors))
    failed = []
    for chain, elements in sorted(chains.items()):
        length = sum(kind == "flop" for _, _, kind in elements)
        if chain not in results:
            failed.append(f"chain {chain}: no result")
        elif results[chain] != (length, FLUSH_BITS, 0):
            failed.append(f"chain {chain}: length {results[chain][0]}, checked {results[chain][1]}, "
                          f"errors {results[chain][2]}")
    if f"FLUSH PASS: {len(chains)} chains" not in log:
        failed.append("the simulation did not report a pass")
    for line in failed:
        print(f"scan_flush: {line}", file=sys.stderr)
    if failed:
        sys.exit(1)
    print(f"scan_flush: PASS, {len(chains)} chains flushed, {FLUSH_BITS} bits each")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare")
    making.add_argument("--netlist", required=True)
    making.add_argument("--chains", required=True)
    making.add_argument("--cell-models", required=True)
    making.add_argument("--flavours", default="R L SL")
    making.add_argument("--macro-models", nargs="*", default=[])
    making.add_argument("--top", default="dws")
    making.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--chains", required=True)
    checking.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
