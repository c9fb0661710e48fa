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

<img src="doc/layout_routed.png" width="240" alt="routed layout">

The picture shows the routed design (M5 to M7, fill hidden) of the run in the record
"Routed design and the first whole sign-off": the buffer's two macro columns on the
east side, the join's register files in the south-west, standard cells elsewhere.

## State

The design is routed at full size, with scan, clock tree, a repair on the extracted
routes and a merged GDS, and CI runs the flow through detailed routing. A whole
sign-off run has been made on the first routed layout; the kernel stopped it for want of
memory before the audit of the constraints ended, so four checks gave no result. Its
failures and the checks without a result are listed in `signoff/pending`. The design is
**not signed off**.

RTL freeze is declared at commit `19569ad` (2026-12-21), with the outline of
190.512 x 285.120 um (see the plan, section Floorplan). Later RTL changes need a reason
from a report, a review or a failing test.

Figures come from the RTL of commit `19569ad` with the flow of commit `d7a45cb`, unless
the run column names the record "Routed design and the first whole sign-off" (RTL
`1f7bd32`, flow `880ad88`), which holds the whole sign-off run. Bench runs are named by
`+test`, other runs by the title of their record in `runs/`.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup, routed, every mode | 0 at SS | +7.8 ps at SS (+116.8 TT, +166.7 FF) | Clock gates and the frozen RTL |
| hold, routed, every mode | 0 at SS and FF | +6.2 ps at FF (+20.9 SS) | Clock gates and the frozen RTL |
| sign-off timing (slack, corners) | pass | 63 of 63 and 14 of 14 items pass | Routed design and the first whole sign-off |
| throughput ratio | at least 0.99 | 0.9925 / min(1, 16 x 11 / 160) = 0.9925 | bench `workload` |
| request latency | at most 10 cycles | 9 | bench `latency` |
| data latency | at most 8 cycles | 6 | bench `latency` |
| size | about 82,000 placed instances | 140,105 synthesized cells, 171,980 routed instances without fill (163,574 standard cells) | Clock gates and the frozen RTL |
| outline | height 1.5 x width at 62% | 190.512 x 285.120 um, 62.3% before placement (frozen) | Clock gates and the frozen RTL |
| SLVT share | at most 25% of cells | 8.84% of standard cells | Clock gates and the frozen RTL |
| clock skew | 60 ps | 61.3 ps at SS (miss, pending), 47.1 TT, 39.8 FF | Clock gates and the frozen RTL |
| clock insertion delay | 380 ps | 287.7 to 349.0 ps at SS | Clock gates and the frozen RTL |
| routing | no router marker, signals on M1 to M7 | 0 markers | Clock gates and the frozen RTL |
| DRC (sign-off deck) | no class beyond a stock block's | none in the 116 windows drawn, after the macro power stacks were cut to four cuts (the first layout broke M5.W.3 and M7.W.2) | Clock gates and the frozen RTL |
| idle power | at most 15% of full load | 14.7% (7.70 of 52.45 mW, TT, extracted) | Clock gates and the frozen RTL |
| quarter-load power | at most 40% of full load | 37.7% | Clock gates and the frozen RTL |
| no SRAM enabled in an idle cycle | none | none in 5,140 idle cycles | Clock gates and the frozen RTL |
| static IR drop | 2.4% at the peak workload | 11.1% VDD, 27.9% VSS at 183.7 mW (miss, pending) | Clock gates and the frozen RTL |
| control outputs after reset | never unknown | 12 of 12 known | Clock gates and the frozen RTL |
| scan | 32 chains, placement-ordered, flush | 32 chains of 1,168 or 1,169 flops, 3 lockup latches, flush passes on every chain | Clock gates and the frozen RTL |
| equivalence, routed netlist and RTL | proved | proved (scan_en at 0) | Clock gates and the frozen RTL |
| coverage | 90% of lines and branches | 99.84% and 99.80% | Bench runs on the RTL |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | Bench runs on the RTL |
| MBIST on the final netlist | passes in sign-off's gate simulation | failed with every other run from random starts, because the bench judged outputs before reset acted; the fixed bench passes `mbist` from two random starts and all ones in the simulator on the synthesized and the routed netlist, and sign-off's gate simulation has not been run again (pending) | Routed design and the first whole sign-off, Clock gates and the frozen RTL |

## What is closed and what is open

Closed:

* The block plan and specification, the interface specification, the design review
  record and the integration notes, all in `doc/`.
* The two Murphi models (`make model`, outside CI).
* Full RTL at full size with `TRACKERS_PER_HOME` = 11, frozen.
* The self-checking testbench with its reference model, twelve runs; coverage and
  mutants above their bars.
* Constraints for the func, shift and mbist modes, timed and repaired together.
* The flow from synthesis to a routed, filled and merged GDS, with scan stitching, the
  clock tree, a repair on the extracted routes and the routed checks, all in CI.
* Equivalence of the synthesized and the routed netlist with the RTL, in CI.
* The project's own checks: clock tree, scan flush, SLVT share, power ratios, idle macro
  enables and the four-state check (`make signoff` runs them after the sign-off command).
* The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and FF, the
  final netlist, SPEF and the constraints.
* Sign-off's DRC deck on the layout of the frozen RTL, after the macro power stacks were
  cut to four cuts a via array.

Open (each row of `signoff/pending` gives its figure):

* Static IR drop is five to twelve times its limit. The grid spreads a bump's current
  too little, and the macro power stacks have too few cuts; the grid is the next change.
* Clock skew is 1.3 ps over its limit at SS.
* On the layout of the frozen RTL, `trst_n` lost its port buffer in a repair after
  placement (sign-off's electrical check).
* The whole sign-off run has not been repeated on the layout of the frozen RTL, and its
  constraint audit (clocks, sdc, constrained, exceptions) gave no result.
* Sign-off's gate simulation failed because the testbench judged outputs before the
  reset had acted from a random start. The bench is fixed and passes from random starts
  in the simulator, but sign-off's gate simulation, and with it MBIST on the final
  netlist, has not been run again.
* The size is above the planned 82,000 instances at the smallest `TRACKERS_PER_HOME`
  that meets the throughput goal.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks beside the flow
(synthesis, placement, scan, clock tree, global and detailed routing, the repair on
the extracted routes), the early sign-off of the placed design beside the routing, and
then the routed gate (router markers, unrouted nets, supplies, unconstrained endpoints,
constraints that match nothing, slack in every mode and corner against
`signoff/pending`), equivalence, the floorplan check, the scan flush and the clock tree
check. It ends with a count of passed and failed steps, in about 20 to 30 minutes.
`make signoff` rebuilds the layout to GDS, runs the whole sign-off and then the
project's own checks. Other targets: `make synth`, `make place`, `make route`,
`make final`, `make picture`, `make picture-routed`, `make power-ratios`,
`make x-check`, `make model`.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
