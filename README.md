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

<img src="doc/layout_routed_eco.png" width="240" alt="routed layout">

The picture shows the routed design of release 1.1 (M5 to M7, fill hidden), the hold ECO
on the layout of commit `c95e021` (record "Hold ECO on release 1.0's routed layout"): the
buffer's two macro columns on the east side, the join's register files in the south-west,
standard cells elsewhere.

## State

The design is routed at full size with scan, clock tree, power grid, a repair on the
extracted routes and a merged GDS, and CI runs the flow through detailed routing and the
hold ECO.

**Release 1.0 is commit `a2cf690`.** `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit (record "Release 1.0: release run of commit a2cf690") rebuilt the
layout of commit `c95e021` byte for byte and gave SIGNOFF PASS with the release bars, with
every project check passing. Its figures are in that record. It met hold at FF by 5.5 ps
on sign-off's extraction, which the chip's flat timing, reading hold inside a block 4 to
6 ps worse, would use up.

**Release 1.1 is not made yet.** It is a hold ECO on release 1.0's routed database
(`eco/`, `make eco`, from commit `39a2f18`): 7,957 delay cells inserted with every placed
cell locked, the changed nets routed again, nothing else changed. The margin of 18 ps is
derived in the plan, section Hold margin. Its own sign-off configuration,
`signoff/dws_eco.toml`, has the same locked limits, a `[frozen]` table on release 1.0's
final layout (ports, pins, pin order, outline, clock tree, placement, logic) and goals of
+12 ps hold and +20 ps setup. `make signoff` rebuilds release 1.0's layout, applies the
ECO and signs off the ECO's layout with that configuration and then runs the project's
checks on it. `make signoff-release-1.0` still signs off release 1.0 with
`signoff/dws.toml` and its views in `views/release_1_0/`. What is left for release 1.1 is
a whole run with `--record` for the ECO's configuration (`runs/signoff.csv` has no row of
it yet) and then a release run from a clean checkout.

RTL freeze is declared at commit `19569ad` (2026-12-21), with the outline of
190.512 x 285.120 um (see the plan, section Floorplan). The macro clock gates changed the
RTL after freeze, on the report in the record "Stack pads, macro clock gates and the
whole sign-off of commit 0135e59".

Figures come from the ECO's layout of commit `39a2f18` ("ECO" in the run column), measured
by sign-off's checks in the whole run of commit `e708214` (record "Hold ECO on release
1.0's routed layout") and by the project's checks (`make eco-own-checks`), except where the
run column names release 1.0's release run of commit `a2cf690` ("release"), whose layout
the ECO did not change there. Bench runs are named by `+test`; "CI" is `make ci` on a clean
checkout of `b678ff2`.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup, routed, every mode | 0 at SS; the ECO's goal +20 ps | +28.9 ps at SS on sign-off's extraction (+18.8 by the flow); release 1.0 +29.8 | ECO |
| hold, routed, every mode | 0 at SS and FF; the ECO's goal +12 ps at SS, TT and FF | +14.6 ps at FF on sign-off's extraction (+16.6 by the flow), +25.7 TT, +35.7 SS, the same in func, shift and mbist; the FF figure ends on a buffer SRAM pin and is an estimate on its typical-only view; release 1.0 +5.5 at FF | ECO |
| sign-off timing (slack, corners, electrical, parasitics) | pass | 63 of 63, 14 of 14, 19 of 19 and 3 of 3 items pass | release |
| constraint audit (clocks, sdc, constrained, exceptions) | pass | pass in every mode: clock-pin slew 36.4 ps (at most 60), port register skew 17.2 ps (at most 35.7), 16 exceptions each with a reason and a path | release |
| throughput ratio | at least 0.99 | 0.9925 / min(1, 16 x 11 / 160) = 0.9925 | bench `workload` |
| request latency | at most 10 cycles | 9 | bench `latency` |
| data latency | at most 8 cycles | 6 | bench `latency` |
| size | about 82,000 placed instances (the specification's estimate) | 140,737 synthesized cells; the plan's derivation at T = 11 gives about 172,000 placed instances without fill, and T = 10 misses the throughput goal (0.9367) | release; the plan, section Planned size at T = 11 |
| outline | height 1.5 x width at 62%, frozen | 190.512 x 285.120 um | release (goal `die_area_um2`) |
| SLVT share | at most 25% of cells | 7.49% of standard cells | ECO |
| clock skew | 60 ps | 38.5 ps at SS, 28.0 TT, 32.4 FF | ECO |
| clock insertion delay | 380 ps | 284.3 to 322.8 ps at SS | ECO |
| routing | no router marker, signals on M1 to M7 | 0 markers after the ECO's detailed route of 16,053 nets (315 in its first pass); global-route overflow 504 edges on M6 over the join register files in release 1.0's route, which the ECO kept | ECO |
| DRC and LVS (sign-off decks) | no class beyond a stock block's | DRC: none judged in 116 of the 580 windows (66,710 markers in 18 rules that stock blocks break too); LVS 7 of 7 items | release |
| idle power | at most 15% of full load | 13.8% (7.20 of 52.04 mW, TT, extracted) | ECO |
| quarter-load power | at most 40% of full load | 37.2% | ECO |
| no SRAM enabled in an idle cycle | none | none in 5,140 idle cycles | ECO |
| static IR drop | 2.4% at the peak workload | 1.43% VDD (10.0 mV), 1.63% VSS (11.4 mV) at 109.1 mW, of which 68.0 mW in the macros; an estimate on the macros' typical-only Liberty, which gives each macro more power than the specification, so the target holds if this figure holds | release |
| control outputs after reset | never unknown | 12 of 12 known | ECO |
| scan | 32 chains, placement-ordered, flush | 32 chains of 1,168 or 1,169 flops, 1 lockup latch, flush passes on every chain of the ECO's routed netlist | ECO |
| equivalence, routed netlist and RTL | proved | the final netlist proved equal to the synthesized one (sign-off, scan_en at 0); the RTL proved equal to the synthesized and to the routed netlist (the project's proof, scan_en at 0); sign-off's own match with the RTL leaves 144 of 115,189 compare points of the buffer's S3 line register to 20,000 random cycles | release; CI |
| coverage | 90% of lines and branches | 99.84% and 99.80% | release |
| mutants | 26 of 30, 14 of 20 | 100% of 30 and of 20 (survivor 92 caught) | release |
| MBIST on the final netlist | passes in sign-off's gate simulation | `mbist` and `mbist_fault` pass on the synthesized and the final netlist, from random starts and all ones (24 of 24 runs) | release |
| timing models | agree with the routed timing | 5,630 of 5,630 figures a corner within 0.5 ps or 1% | ECO |
| ECO kept to the released layout | only delay cells added | sign-off's frozen check 7 of 7: 7,957 cells added, none resized, moved or removed; ports, pins, pin order, outline, clock tree and logic unchanged | ECO |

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
* Release 1.0 (commit `a2cf690`): SIGNOFF PASS with the release bars from a clean
  checkout, every project check passing, the record compared equal. Before it, the
  whole sign-off of commit `2181f82` renewed the record.
* The hold ECO of release 1.1 (`make eco`): a scripted stage on release 1.0's routed
  database, its own sign-off configuration with a `[frozen]` table, and a rebuild that
  gives the same layout byte for byte. It is in CI with the route gate, its equivalence
  with the RTL and its scan flush. Every project check passes on its layout.
* The hand-off views (`make eco-views` for release 1.1, `make views` for release 1.0):
  GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist with and without supply
  pins, SPEF and the constraints of each mode. The LEF and the models of release 1.1 are
  committed in `views/` and those of release 1.0 in `views/release_1_0/`, and each
  configuration holds its own equal to a rebuild. The merged GDS carries no dates, so a
  rebuild gives the same stream (release 1.1's `dws.gds` SHA-256 `77b7cbcbbbed...`).
* The project's own checks: clock tree, scan flush, SLVT share, power ratios, idle macro
  enables, the four-state check and the timing model check, which `make signoff` runs after
  the sign-off command, and the power breakdown (`make power-breakdown`).

Open:

* Release 1.1 is not signed off: the ECO's configuration has no record yet, so a whole
  run with `--record` and then a release run from a clean checkout are still to come.
* Hold at FF on the ECO's layout is +14.6 ps on sign-off's extraction, on a path into a
  buffer SRAM whose hold requirement comes from its typical-only view, so it is an
  estimate.
* Global routing overflows on 504 edges over the join register files, which keep a via
  stack on every strap because the worst VSS drop lies beside them. The ECO's route
  added one net with M6 wire there and left no router marker.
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
check, and then the hold ECO with its own route gate, equivalence and scan flush. It
ends with a count of passed and failed steps, in about 20 to 35 minutes. `make signoff`
rebuilds release 1.0's layout to GDS, applies the ECO, runs the whole sign-off of the
ECO's layout and then the project's own checks on it; `make signoff-release-1.0` does
the same for release 1.0's layout. Other targets: `make eco`, `make eco-views`,
`make eco-own-checks`, `make eco-cell-map`, `make port-hold-arcs`, `make synth`,
`make place`, `make route`,
`make final`, `make views`, `make timing-model-check`, `make picture`,
`make picture-routed`, `make power-ratios`, `make power-breakdown`, `make x-check`,
`make pin-table`, `make model`.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
