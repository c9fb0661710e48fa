# Emmonsite-DWS

Emmonsite-DWS is the multi-home DMA write splitter of a chiplet server I/O die. It
takes posted write bursts from a root port on a 512-bit valid/ready port, cuts them
into 64-byte lines, keeps each line in an ECC-protected two-bank buffer of 20 SRAM
macros, and writes it to one of 16 home agents over a credited fabric. Per-home
trackers keep writes to one line in arrival order, a join table over four
register-file macros gathers the homes' answers, and completions return in arrival
order per stream. The block is one flat level (`dws`) in ASAP7 at 1.4 GHz, with a
four-phase register port on its own clock, full scan, clock gating, memory BIST for
all 24 macros and an IEEE 1149.1 TAP.

<img src="doc/layout_placed.png" width="240" alt="placed layout">

The picture shows the placed design: the buffer's two macro columns on the east
side, the join's register files in the south-west, standard cells elsewhere.

## State

The trial-netlist step is complete: full RTL, testbench, models, constraints and the
flow through detailed placement at full size, held by CI. A first pass past placement
(scan chains, clock tree, routing, GDS) has run but is not in CI and not clean. The
design is **not signed off**, and RTL freeze has not been declared.

Figures below come from the RTL of commit `4ed887d` and the flow up to commit `b8f34ee`;
each names its run (bench runs by `+test`, other runs by the title of their record in `runs/`).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, placed, ideal clocks | WNS 0 (trial step: -36 ps or better) | +10 ps, TNS 0 | Runs table, flow d6300f4 |
| setup and hold after the tree, global route | 0 at SS and FF | SS setup +15 ps, FF hold +10 ps | Scan, clock tree and first route |
| hold at SS, placed | 0 | +10 ps | Third placement |
| throughput ratio | at least 0.99 | 0.9925 / min(1, 16 x 11 / 160) = 0.9925 | bench `workload`, Bench runs on the RTL |
| request latency | at most 10 cycles | 9 | bench `latency`, Bench runs on the RTL |
| data latency | at most 8 cycles | 6 | bench `latency`, Bench runs on the RTL |
| size | about 82,000 placed instances | 140,935 synthesized cells, 160,048 placed instances (T = 11) | First synthesis and the tracker count, Third placement |
| outline | height 1.5 x width at 62% | 190.5 x 285.1 um (not frozen) | Third placement |
| SLVT share | at most 25% of cells | 8.7% of placed cells | Third placement |
| clock skew, insertion delay | 60 ps, 380 ps | 39 ps, 286 to 325 ps at SS (placement parasitics, estimate) | Scan, clock tree and first route |
| routing | no DRC marker, M1 to M7 | 36 markers after the grid fix (rd_out[0] of abutting SRAM slices) | Scan, clock tree and first route |
| idle and quarter-load power | 15% and 40% of full load | not measured | |
| static IR drop | 2.4% at the peak workload | not measured | |
| MBIST on the final netlist | passes | passes on RTL only | bench `mbist`, `mbist_fault` |
| scan | 32 chains, placement-ordered | 32 chains of 1,168 or 1,169 flops, one lockup latch, flush passes | Scan, clock tree and first route |

Sign-off's function checks on the RTL: lock, design and all twelve bench runs pass
(record "Bench runs on the RTL"); see `signoff/pending` for what is still open.

## What is closed and what is open

Closed:

* The block plan and specification, the interface specification, the design review
  record and the integration notes, all in `doc/`.
* The two Murphi models (`make model`, outside CI).
* Full RTL at full size with `TRACKERS_PER_HOME` = 11, chosen from the first
  synthesis count.
* The self-checking testbench with its reference model, twelve runs.
* Constraints for the func, shift and mbist modes.
* Flow from floorplan to detailed placement, with the committed pin order and the
  floorplan check.

Open:

* The size is far above the planned 82,000 instances even at the smallest allowed
  `TRACKERS_PER_HOME`; a full sign-off run may not fit this machine's memory at this
  size.
* The routed layout has 36 router DRC markers where SRAM slices abut, so there is
  no routed timing, SPEF or clean GDS yet; a gap between the slices routes clean
  but costs placed slack, which is the next step.
* The scan, clock tree and routing stages are not in CI yet.
* The whole sign-off run, power ratios, IR drop, equivalence of the netlist with the
  RTL, gate-level MBIST and coverage in CI.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench and mutant checks, synthesis, the flow to
detailed placement, the early sign-off of the placed design and the floorplan check,
and ends with a count of passed and failed steps. Other targets: `make synth`,
`make place`, `make placed-timing`, `make picture`, `make model`, `make signoff`.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
