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

The picture shows the routed design (M5 to M7, fill hidden) of commit `c95e021`, in the
record "Stack pads, macro clock gates and the whole sign-off of commit 0135e59": the
buffer's two macro columns on the east side, the join's register files in the south-west,
standard cells elsewhere.

## State

The design is routed at full size with scan, clock tree, power grid, a repair on the
extracted routes and a merged GDS, and CI runs the flow through detailed routing.

**Release 1.0 is commit `a2cf690`, tagged `v1.0`.** `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit (record "Release 1.0:
release run of commit a2cf690") rebuilt the layout of commit `c95e021` byte for byte and
gave SIGNOFF PASS with the release bars: 30 checks passed, none failed, frozen, antenna,
levels and faults had nothing to judge, and the record compared every figure of
`runs/signoff.csv` equal. Every project check that `make signoff` runs after the command
passed. The first release run, of commit `48654c4`, had failed on a record figure of an
older layout alone (record "First release run of commit 48654c4"); the whole run of commit
`2181f82` renewed the record (record "Whole sign-off of commit 2181f82 with the record
renewed"). `signoff/pending` is empty. Work after the release starts from `v1.0`, and
`make signoff` still rebuilds and signs off the released design.

RTL freeze is declared at commit `19569ad` (2026-12-21), with the outline of
190.512 x 285.120 um (see the plan, section Floorplan). The macro clock gates changed the
RTL after freeze, on the report in the record "Stack pads, macro clock gates and the
whole sign-off of commit 0135e59".

Figures come from the release run of commit `a2cf690` ("release" in the run column): the
layout of commit `c95e021` (build `v11`) rebuilt from that commit, measured by the flow, by
sign-off and by the project's checks that `make signoff` runs. The release run of commit
`48654c4` and the whole run of commit `2181f82` gave the same figures on the same layout.
Bench runs are named by `+test`; "CI" is `make ci` on a clean checkout of `a2cf690`,
whose routed netlist equals the release run's.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup, routed, every mode | 0 at SS | +29.8 ps at SS on sign-off's extraction (+19.0 by the flow), +136.7 TT, +179.5 FF | release |
| hold, routed, every mode | 0 at SS and FF | +5.5 ps at FF on sign-off's extraction (+9.4 by the flow), +27.0 SS, +15.9 TT | release |
| sign-off timing (slack, corners, electrical, parasitics) | pass | 63 of 63, 14 of 14, 19 of 19 and 3 of 3 items pass | release |
| constraint audit (clocks, sdc, constrained, exceptions) | pass | pass in every mode: clock-pin slew 36.4 ps (at most 60), port register skew 17.2 ps (at most 35.7), 16 exceptions each with a reason and a path | release |
| throughput ratio | at least 0.99 | 0.9925 / min(1, 16 x 11 / 160) = 0.9925 | bench `workload` |
| request latency | at most 10 cycles | 9 | bench `latency` |
| data latency | at most 8 cycles | 6 | bench `latency` |
| size | about 82,000 placed instances (the specification's estimate) | 140,737 synthesized cells; the plan's derivation at T = 11 gives about 172,000 placed instances without fill, and T = 10 misses the throughput goal (0.9367) | release; the plan, section Planned size at T = 11 |
| outline | height 1.5 x width at 62%, frozen | 190.512 x 285.120 um | release (goal `die_area_um2`) |
| SLVT share | at most 25% of cells | 7.85% of standard cells | release |
| clock skew | 60 ps | 38.5 ps at SS, 28.1 TT, 32.4 FF | release |
| clock insertion delay | 380 ps | 284.0 to 322.5 ps at SS | release |
| routing | no router marker, signals on M1 to M7 | 0 markers; global-route overflow 504 edges on M6 over the join register files (923 before the thin stack pads) | release |
| DRC and LVS (sign-off decks) | no class beyond a stock block's | DRC: none judged in 116 of the 580 windows (66,710 markers in 18 rules that stock blocks break too); LVS 7 of 7 items | release |
| idle power | at most 15% of full load | 13.9% (7.20 of 51.70 mW, TT, extracted) | release |
| quarter-load power | at most 40% of full load | 37.2% | release |
| no SRAM enabled in an idle cycle | none | none in 5,140 idle cycles | release |
| static IR drop | 2.4% at the peak workload | 1.43% VDD (10.0 mV), 1.63% VSS (11.4 mV) at 109.1 mW, of which 68.0 mW in the macros; an estimate on the macros' typical-only Liberty, which gives each macro more power than the specification, so the target holds if this figure holds | release |
| control outputs after reset | never unknown | 12 of 12 known | release |
| scan | 32 chains, placement-ordered, flush | 32 chains of 1,168 or 1,169 flops, 1 lockup latch, flush passes on every chain | release |
| equivalence, routed netlist and RTL | proved | the final netlist proved equal to the synthesized one (sign-off, scan_en at 0); the RTL proved equal to the synthesized and to the routed netlist (the project's proof, scan_en at 0); sign-off's own match with the RTL leaves 144 of 115,189 compare points of the buffer's S3 line register to 20,000 random cycles | release; CI |
| coverage | 90% of lines and branches | 99.84% and 99.80% | release |
| mutants | 26 of 30, 14 of 20 | 100% of 30 and of 20 (survivor 92 caught) | release |
| MBIST on the final netlist | passes in sign-off's gate simulation | `mbist` and `mbist_fault` pass on the synthesized and the final netlist, from random starts and all ones (24 of 24 runs) | release |
| timing models | agree with the routed timing | 5,630 of 5,630 figures a corner within 0.5 ps or 1% | release |

## What is closed and what is open

Closed:

* The block plan and specification, the interface specification, the design review
  record and the integration notes with the pin order per edge, all in `doc/`.
* The two Murphi models (`make model`, outside CI).
* Full RTL at full size with `TRACKERS_PER_HOME` = 11, frozen, with the macro clock gates
  added after freeze.
* The self-checking testbench with its reference model, twelve runs, and the join
  register file model's check on reads of unwritten words.
* Constraints for the func, shift and mbist modes, timed and repaired together.
* The flow from synthesis to a routed, filled and merged GDS, with scan stitching, the
  clock tree, the power grid, a repair on the extracted routes and the routed checks, all
  in CI. A rebuild from a clean checkout gives the same layout byte for byte at the
  pinned four threads (`final.def` of the layout of commit `c95e021` rebuilt equal to
  build `v11` by the release runs of `48654c4` and `a2cf690` and by the whole run of
  `2181f82`).
* Release 1.0 (`v1.0`, commit `a2cf690`): SIGNOFF PASS with the release bars from a
  clean checkout, every project check passing, the record compared equal. Before it, the
  whole sign-off of commit `2181f82` renewed the record.
* The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and FF, the
  final netlist with and without supply pins, SPEF and the constraints of each mode. The
  LEF and the models are committed in `views/`, and sign-off holds them equal to a
  rebuild.
* The project's own checks: clock tree, scan flush, SLVT share, power ratios, idle macro
  enables, the four-state check and the timing model check, which `make signoff` runs after
  the sign-off command, and the power breakdown (`make power-breakdown`).

Open:

* Hold at FF is met by 5.5 ps on sign-off's extraction of the layout of commit `c95e021`.
  A top that reads hold inside the block a few ps worse than the block alone has little
  room.
* Global routing overflows on 504 edges over the join register files, which keep a via
  stack on every strap because the worst VSS drop lies beside them.
* Reading the RTL for the interface specification found that a done sent 0 to 3 cycles
  after its pull, which only a home that breaks the protocol sends, can lose a poison mark
  or put it on the next chunk of that ID (interface specification, Where requests meet).
  No bench run covers it.
* Sign-off's match of the final netlist with the RTL is not a full proof: 144 compare
  points of the buffer's S3 line register rest on 20,000 random cycles. The project's own
  proof, which `make ci` runs, proves the RTL equal to the routed netlist with `scan_en` at
  0; neither compares the scan outputs.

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
`make final`, `make views`, `make timing-model-check`, `make picture`,
`make picture-routed`, `make power-ratios`, `make power-breakdown`, `make x-check`,
`make pin-table`, `make model`.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
