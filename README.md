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

The picture shows the routed layout of commit `6a5782d` (M5 to M7, fill hidden): the
buffer's two macro columns on the east side, the join's register files in the south-west,
standard cells elsewhere.

## State

The design is routed at full size with scan, clock tree, power grid, repairs on the
extracted routes and a merged GDS, and CI runs the flow through detailed routing. The
current layout, that of commit `6a5782d`, is not signed off. A sign-off run of it with every
check but the constraint audit, coverage and mutants passed all 23 checks that it ran, the
goals of +20 ps setup (+26.0 ps) and +12 ps hold (+16.3 ps) among them, and wrote
`runs/signoff.csv` (record "Setup margin on the extracted routes"). The constraint audit
has not ended in any run since release 1.0: at three cores it ran one mode after another
and would have taken a whole run to about seven and a half hours (record "Clock gates ahead
of the row gates", section Whole sign-off at three cores); `make signoff` gives the command
eight cores, and a whole run is estimated at five to five and a half hours. The flow
repairs setup to 25 ps on the extracted routes, the last time with SS alone loaded, and
keeps 22 ps on its own extraction (plan, section Setup margin). The layout puts the 1,088
row-level clock gates of the tracker, chunk table and join behind 20 gates of their own, so
that the clock tree below them stops when the block is idle (record "Clock gates ahead of
the row gates"). That met the idle power target at SS, 9.4% of full load against 15%. One
of the specification's targets is still missed (throughput above a round trip of 160
cycles).

**Release 1.0 is commit `a2cf690`.** `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit rebuilt the layout of commit `c95e021` byte for byte and gave
SIGNOFF PASS with the release bars, with every project check passing (record "Release
1.0: release run of commit a2cf690"). Its power ratios were then judged at TT, and its
throughput at one round trip only.

Since release 1.0 four faults seen at the ports were mended in the RTL (a short core
reset request, the end of the quarantine, completion spacing after a stall, BIST after a
core reset), each with a testbench check that failed before, and the flow repairs hold
to the 18 ps derived in the plan (section Hold margin) itself (record "RTL repairs at the
ports and the hold margin in the flow"). The last stage then took SLVT cells with setup
slack to RVT or LVT (record "Leakage recovery on the extracted routes"), the clock
gates ahead of the row gates followed, and then the setup margin (record "Setup margin on
the extracted routes"). The hold ECO of release 1.1 (`eco/`) was never
released and is outside the build; it runs at commit `022cf5a`, where it starts from
release 1.0's layout.

RTL freeze is declared at commit `19569ad` (2026-12-21), with the outline of
190.512 x 285.120 um (see the plan, section Floorplan). The macro clock gates, the four
repairs above and the gates ahead of the row gates changed the RTL after freeze.

Figures come from the layout of commit `6a5782d` ("current" in the run column), measured by
the flow, by its sign-off run with `--record` (`make signoff` with `--only`, every check but
the constraint audit, coverage and mutants, at commit `a0f745d` on 2026-12-25, on the same
`final.def` as the rebuild at `6a5782d`, whose flow differs from that of `9b2b6a4` in a
comment) and by the project's checks beside it; from the layout of commit `5601224`
("5601224"), measured by its whole sign-off, stopped in the constraint audit (record "Clock
gates ahead of the row gates"); and from release 1.0's release run of commit `a2cf690`
("release 1.0") where the run column names it. Bench runs are named by `+test`; "CI" is
`make ci` on a clean checkout of commit `9574228`; on the trees of commits `f8596a3` and
`40b0db9` it passed again, 10 of 10 steps, and the latter rebuilt the current layout's
`final.def` (`c33670df...`) byte for byte.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup, routed, every mode | 0 at SS; goal +20 ps | +26.0 ps at SS on sign-off's extraction (+24.1 by the flow), goal met; 5601224 +4.3 ps; release 1.0 +29.8 | current; 5601224 |
| hold, routed, every mode | 0 at SS and FF; goal +12 ps at SS, TT and FF | +16.3 ps at FF on sign-off's extraction (+18.0 by the flow), +27.7 TT, +39.1 SS; release 1.0 +5.5 at FF | current |
| sign-off checks of the layout | pass | the 23 checks run pass: lock, rebuilt, size, design, structure, bench 17 of 17, placement, equiv, lvs, grid, gatesim 24 of 24, drc, rtl, crossings, macros, power, electrical, parasitics, corners 14 of 14, slack 63 of 63, ir, routing, goals 7 of 7; coverage and mutants, which judge the RTL and bench, were not run on it and passed in the whole run of the layout of commit `5601224`, with the same RTL and bench | current; 5601224 |
| constraint audit (clocks, sdc, constrained, exceptions) | pass | **no verdict**: not run on the current layout; on those of commits `b596aa9`, `d91862f` and `5601224` the audit had not ended when each run was stopped (at three cores it ran one mode after another, about two hours for the func mode alone); passed on release 1.0's routed layout in every mode with the same constraints; sdc, constrained and exceptions pass on the placed design in CI | current; 5601224; release 1.0; CI |
| throughput ratio | at least 0.99 of min(1, 16 x 11 / R) | 0.9901 at R = 160 (sign-off's bench run). In the simulator: 0.995 at 160, **0.939 at 176, 0.947 at 200, 0.956 at 240, 0.967 at 320 (missed)** | bench `workload`; `make throughput-sweep` |
| request latency | at most 10 cycles | 9 | bench `latency` |
| data latency | at most 8 cycles | 6 | bench `latency` |
| size | about 82,000 placed instances (the specification's estimate) | 140,638 synthesized cells (sign-off's count) and 173,575 placed standard cells without fill, 19,139 of them hold delay cells (HB1 to HB4 in the final netlist); T = 10 misses the throughput goal (0.9367) | current; the plan, section Planned size at T = 11 |
| outline | height 1.5 x width at 62%, frozen | 190.512 x 285.120 um | current |
| SLVT share | at most 25% of cells | 3.19% of standard cells | current |
| clock skew | 60 ps | 32.8 ps at SS, 27.9 TT, 26.8 FF | current |
| clock insertion delay | 380 ps | 289.3 to 322.0 ps at SS | current |
| routing | no router marker, signals on M1 to M7 | 0 markers; global route leaves 677 edges over their reduced capacity, all with free tracks (294 on the layout of commit `d91862f`) | current |
| DRC and LVS (sign-off decks) | no class beyond a stock block's | DRC none judged in 116 of the 580 windows (65,126 markers in 18 rules that stock blocks break too), LVS 7 of 7 | current |
| idle power | at most 15% of full load, at SS | 9.4% (3.93 of 41.67 mW) at SS; 6.0% at TT; 16.5% on the layout of commit `d91862f` | current |
| quarter-load power | at most 40% of full load, at SS | 34.5% (14.39 mW) at SS; 32.0% at TT; 39.2% on the layout of commit `d91862f` | current |
| no SRAM enabled in an idle cycle | none | none in 5,140 idle cycles | current |
| static IR drop | 2.4% at the peak workload | 1.69% VDD, 1.66% VSS (an estimate on the macros' typical-only Liberty); release 1.0 1.43% and 1.63% at 109.1 mW | current |
| control outputs after reset | never unknown | 12 of 12 known | current |
| scan | 32 chains, placement-ordered, flush | 32 chains, flush passes on every chain | current |
| clock gating | a gate behind another gate loads only when the gate ahead does | 1,088 gates behind 20, each enable proved to imply the one ahead (`make gate-cascade-proof`); the probe on all 1,255 gates passes in the twelve bench runs (`make gate-cascade-check`) | current |
| equivalence, routed netlist and RTL | proved | the RTL proved equal to the synthesized and to the routed netlist with `scan_en` at 0 (the project's proof); sign-off's own match passed with 145 of 115,237 compare points resting on 20,000 random cycles | current |
| coverage | 90% of lines and branches | 99.84% and 99.80%; passes in the whole run of the layout of commit `5601224` (same RTL and bench); not run on the current layout | CI; 5601224 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20; passes in the whole run of the layout of commit `5601224` (same RTL and bench); not run on the current layout | CI; 5601224 |
| MBIST on the final netlist | passes in sign-off's gate simulation | 24 of 24 runs, `mbist` and `mbist_fault` among them | current |
| timing models | agree with the routed timing | 5,630 of 5,630 figures a corner within 0.5 ps or 1% | current |

## What is closed and what is open

Closed:

* The block plan and specification, the interface specification, the design review
  record and the integration notes with the pin order per edge, all in `doc/`.
* The two Murphi models (`make model`, outside CI).
* Full RTL at full size with `TRACKERS_PER_HOME` = 11, with the four port repairs and
  their testbench checks, and the 1,088 row-level clock gates behind 20 gates of their own.
* The self-checking testbench with its reference model, twelve runs, the join register
  file model's check on reads of unwritten words, and checks of the quarantine's port
  window and of completion spacing in every run.
* Constraints for the func, shift and mbist modes, timed and repaired together.
* The flow from synthesis to a routed, filled and merged GDS, with scan stitching, the
  clock tree, the power grid, hold repaired to 18 ps at every stage, the SLVT cells with
  setup slack taken to RVT or LVT, setup repaired to 25 ps on the extracted routes (the
  last rounds with SS alone, until 22 ps stand) and the routed checks, all in CI. At the pinned four threads a rebuild
  from a clean checkout gives the same layout byte for byte (release 1.0's layout, `final.def`
  `ee347c03...`, was rebuilt equal by the release runs of `48654c4` and `a2cf690`, the
  whole run of `2181f82` and the build of commit `022cf5a`; that of `5601224`,
  `9255ae0d...`, was rebuilt equal from a clean build folder on 2026-12-25).
* Release 1.0 (commit `a2cf690`): SIGNOFF PASS with the release bars from a clean
  checkout, every project check passing.
* The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and FF (one
  corner a session), the final netlist with and without supply pins, SPEF and the
  constraints of each mode. The LEF and the models of the layout of commit `6a5782d` are
  committed in `views/`, and `signoff/dws.toml` holds them equal to a rebuild. The merged
  GDS carries no dates.
* The project's own checks: clock tree, scan flush, SLVT share, power ratios (judged at
  SS), idle macro enables, the four-state check, the timing model check, the throughput
  sweep and the two checks of the cascaded clock gates, which `make signoff` runs beside
  the sign-off command, and the power breakdown (`make power-breakdown`).
* Both power ratios at SS on the current layout: idle 9.4% and quarter load 34.5%.
* The setup goal of +20 ps: +26.0 ps in sign-off on the current layout (record "Setup
  margin on the extracted routes").

Open (each miss stands in `signoff/pending`):

* The layout of commit `6a5782d` is not signed off: its sign-off run left out the
  constraint audit, coverage and mutants, and no layout since release 1.0 has a whole
  sign-off. At three cores the audit ran one mode after another, about two hours for the
  func mode, and the whole run would have taken about seven and a half hours; `make
  signoff` now runs the command at eight cores, where two modes' audits were seen to run
  side by side; a whole run is estimated at five to five and a half hours and has not run
  yet. `runs/signoff.csv` keeps the audit's four figures (timed and excepted endpoints,
  exceptions, max delays) from release 1.0's run.
* Sign-off reads the fabric outputs at +58.2 ps or more, where the flow's routed timing
  read nine of them under 20 ps before its last setup stage: the two do not time the port
  budgets alike, and the cause was not looked into.
* Throughput is 0.99 of the requirement's formula at a home round trip of 160 cycles only:
  an entry lives about 7 cycles longer than the round trip, so from 176 cycles on the block
  falls 3 to 6% short.
* Global routing leaves 677 edges over their reduced capacity, all with free tracks, with
  no router marker.
* Reading the RTL for the interface specification found that a done sent 0 to 3 cycles
  after its pull, which only a home that breaks the protocol sends, can lose a poison mark
  or put it on the next chunk of that ID (interface specification, Where requests meet).
  No bench run covers it.
* In no cycle of the twelve bench runs is a poison mark of the chunk table the only event
  of its rows' clock gate, so a lone poison mark is not exercised by the bench. The gate's
  enable is proved to cover it (`make gate-cascade-proof`).
* Sign-off's match of the final netlist with the RTL is not a full proof: on the current
  layout 145 compare points of the buffer's S3 line register rested on 20,000
  random cycles (144 on release 1.0). The
  project's own proof, which `make ci` runs, proves the RTL equal to the routed netlist
  with `scan_en` at 0; neither compares the scan outputs.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks and the two checks of
the cascaded clock gates beside the flow
(synthesis, placement, scan, clock tree, global and detailed routing, the repair on
the extracted routes), the early sign-off of the placed design beside the routing, and
then the routed gate (router markers, unrouted nets, supplies, unconstrained endpoints,
constraints that match nothing, slack in every mode and corner against
`signoff/pending`), equivalence, the floorplan check, the scan flush and the clock tree
check. It ends with a count of passed and failed steps, in about 45 to 55 minutes.
`make signoff` rebuilds the layout to GDS and the views, and runs the whole sign-off with the
project's own checks beside it (`SIGNOFF_JOBS`, eight cores by default). Other targets: `make synth`, `make place`, `make route`,
`make final`, `make views`, `make timing-model-check`, `make picture`,
`make picture-routed`, `make power-ratios`, `make power-breakdown`, `make x-check`,
`make throughput-sweep`, `make gate-cascade-check`, `make gate-cascade-proof`,
`make pin-table`, `make model`. The hold ECO's targets
(`eco/eco.mk`) run at commit `022cf5a` only.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
