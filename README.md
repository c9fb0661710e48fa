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

The picture shows the routed design (M5 to M7, fill hidden) of the layout in the record
"The second power grid and the whole sign-off of the frozen RTL": the buffer's two macro
columns on the east side, the join's register files in the south-west, standard cells
elsewhere.

## State

The design is routed at full size, with scan, clock tree, the second power grid, a repair
on the extracted routes and a merged GDS, and CI runs the flow through detailed routing.
A whole sign-off run was made on the layout of the frozen RTL with the first power grid: its
only misses were the IR drop and one port buffer, which the second grid and the flow now mend,
and pending rows that had gone stale. The layout of the second grid was judged by the sign-off
command's layout, power and timing checks, all passing, but not by its gate simulation or
constraint audit, which did not run again on it. Open items are listed in `signoff/pending`.
The design is **not signed off**.

RTL freeze is declared at commit `19569ad` (2026-12-21), with the outline of
190.512 x 285.120 um (see the plan, section Floorplan). Later RTL changes need a reason
from a report, a review or a failing test.

Figures come from the RTL of commit `19569ad` with the flow of commit `2a8a69f` (the
second grid, build folder `f6`), unless the run column names the whole sign-off run, which
was on the same RTL with the flow of commit `d7a45cb` (first grid, build folder `f4`). Both
are in the record "The second power grid and the whole sign-off of the frozen RTL", named
"The second power grid" and "whole sign-off run" below; other runs are named by the title
of their record in `runs/`, bench runs by `+test`.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup, routed, every mode | 0 at SS | +10.8 ps at SS (+114.9 TT, +158.7 FF) | The second power grid |
| hold, routed, every mode | 0 at SS and FF | +5.9 ps at FF (+24.8 SS, +10.7 TT) | The second power grid |
| sign-off timing (slack, corners, electrical) | pass | 63 of 63, 14 of 14 and 19 of 19 items pass; setup +17.5 ps, hold +4.9 ps on sign-off's extraction | The second power grid |
| throughput ratio | at least 0.99 | 0.9925 / min(1, 16 x 11 / 160) = 0.9925 | bench `workload` |
| request latency | at most 10 cycles | 9 | bench `latency` |
| data latency | at most 8 cycles | 6 | bench `latency` |
| size | about 82,000 placed instances | 140,105 synthesized cells, 171,875 routed instances without fill (163,469 standard cells) (miss, pending) | The second power grid |
| outline | height 1.5 x width at 62% | 190.512 x 285.120 um, 62.2% before placement (frozen) | The second power grid |
| SLVT share | at most 25% of cells | 7.90% of standard cells | The second power grid |
| clock skew | 60 ps | 54.6 ps at SS, 43.5 TT, 40.4 FF | The second power grid |
| clock insertion delay | 380 ps | 298.7 to 353.3 ps at SS | The second power grid |
| routing | no router marker, signals on M1 to M7 | 0 markers | The second power grid |
| DRC (sign-off deck) | no class beyond a stock block's | none in two draws of 116 of the 580 windows (the default and `--seed 2`; 69,650 and 68,072 markers in 14 rules that stock blocks break too) | The second power grid |
| idle power | at most 15% of full load | 14.8% (7.80 of 52.68 mW, TT, extracted) | The second power grid |
| quarter-load power | at most 40% of full load | 37.8% | The second power grid |
| no SRAM enabled in an idle cycle | none | none in 5,140 idle cycles | The second power grid |
| static IR drop | 2.4% at the peak workload | 2.18% VDD (15.3 mV), 2.14% VSS (14.9 mV) at 183.7 mW, of which 141.5 mW in the macros (see the pending row `macro_power`) | The second power grid |
| control outputs after reset | never unknown | 12 of 12 known | The second power grid |
| scan | 32 chains, placement-ordered, flush | 32 chains of 1,168 or 1,169 flops, 3 lockup latches, flush passes on every chain | The second power grid |
| equivalence, routed netlist and RTL | proved | proved (scan_en at 0) | The second power grid |
| coverage | 90% of lines and branches | 99.84% and 99.80% | Bench runs on the RTL |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | Bench runs on the RTL |
| MBIST on the final netlist | passes in sign-off's gate simulation | `mbist` and `mbist_fault` pass on the synthesized and the final netlist, from two random starts and all ones (gatesim 24 of 24 runs); the final netlist of the second grid was not simulated again | whole sign-off run |
| constraint audit (clocks, sdc, constrained, exceptions) | pass | pass in every mode: clock-pin slew 33.1 ps at TT (at most 60), port register skew 22.3 ps (at most 35.7), every exception with a reason and a path | whole sign-off run |

## What is closed and what is open

Closed:

* The block plan and specification, the interface specification, the design review
  record and the integration notes, all in `doc/`.
* The two Murphi models (`make model`, outside CI).
* Full RTL at full size with `TRACKERS_PER_HOME` = 11, frozen.
* The self-checking testbench with its reference model, twelve runs; coverage and
  mutants above their bars; every run passes in sign-off's gate simulation on the
  synthesized and the final netlist (first grid's layout).
* Constraints for the func, shift and mbist modes, timed and repaired together; sign-off's
  constraint audit passes in every mode (first grid's layout).
* The flow from synthesis to a routed, filled and merged GDS, with scan stitching, the
  clock tree, the power grid, a repair on the extracted routes and the routed checks, all
  in CI.
* Static IR drop within its limit with the second power grid.
* Clock skew and insertion delay within their limits at every corner.
* A buffer at every switching port.
* Equivalence of the synthesized and the routed netlist with the RTL, in CI.
* The project's own checks: clock tree, scan flush, SLVT share, power ratios, idle macro
  enables and the four-state check (`make signoff` runs them after the sign-off command).
* The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and FF, the
  final netlist, SPEF and the constraints.

Open (each row of `signoff/pending` gives its figure):

* The size is above the planned 82,000 instances at the smallest `TRACKERS_PER_HOME`
  that meets the throughput goal; the locked ceiling of 164,000 cells holds.
* The locked macro power (`[power] macro_mw`) is added by sign-off to the macros' own
  Liberty power, so the peak run counts 141.5 mW in the macros where the requirements
  give at most 32.4 mW. The power and IR figures rest on the larger sum; the limits file
  is locked, so the item stays listed.
* The layout of the second grid has not had a whole sign-off run: its gate simulation,
  function checks and constraint audit were run on the first grid's layout of the same
  RTL only.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks beside the flow
(synthesis, placement, scan, clock tree, global and detailed routing, the repair on
the extracted routes), the early sign-off of the placed design beside the routing, and
then the routed gate (router markers, unrouted nets, supplies, unconstrained endpoints,
constraints that match nothing, slack in every mode and corner against
`signoff/pending`), equivalence, the floorplan check, the scan flush and the clock tree
check. It ends with a count of passed and failed steps, in about 12 to 20 minutes.
`make signoff` rebuilds the layout to GDS, runs the whole sign-off and then the
project's own checks. Other targets: `make synth`, `make place`, `make route`,
`make final`, `make picture`, `make picture-routed`, `make power-ratios`,
`make x-check`, `make model`.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
