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

The current layout is that of commit `6a5782d`. It is signed off: its whole sign-off,
`make signoff` at commit `b1c5c77`, gave SIGNOFF PASS with every check of the sign-off
command, and the project's checks beside it passed but for the throughput sweep, which
`signoff/pending` lists (record "Whole sign-off of the layout of commit 6a5782d"). It
holds the four repairs at the ports that followed release 1.0 (a short core reset request,
the end of the quarantine, completion spacing after a stall, BIST after a core reset;
record "RTL repairs at the ports and the hold margin in the flow"), each with a testbench
check that failed before its repair. The layout puts the 1,088 row-level clock gates of
the tracker, chunk table and join behind 20 gates of their own, so that the clock tree
below them stops when the block is idle, and its last stage repairs setup to 25 ps with SS
alone loaded, until 22 ps stand on its own extraction (plan, section Setup margin). One of
the specification's targets is missed: throughput above a home round trip of 160 cycles.

Release 1.0 is commit `a2cf690` (SIGNOFF PASS with the release bars, record "Release 1.0:
release run of commit a2cf690"); it has none of the four port repairs. The hold ECO of
release 1.1 (`eco/`) was never released and is outside the build and CI (section Building
and testing).

RTL freeze is declared at commit `19569ad` (2026-12-21), with the outline of
190.512 x 285.120 um (plan, section Floorplan). The macro clock gates, the four port
repairs and the gates ahead of the row gates changed the RTL after freeze.

Figures come from the layout of commit `6a5782d` (`final.def` SHA-256 `c33670df...`):
from its whole sign-off, `make signoff SIGNOFF_FLAGS=--record` at commit `b1c5c77` on
2026-12-26 (sign-off 1.6d, eight cores), and the project's checks that `make signoff` ran
beside it ("current" in the run column); from the flow's build of it ("flow"); from bench
runs, named by `+test`; and from `make ci` on a clean checkout of commit `53122b6` ("CI"),
which passed 10 of 10 steps in about 49 minutes and rebuilt that `final.def` byte for byte.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup, routed, every mode | 0 at SS; goal +20 ps | +26.0 ps at SS on sign-off's extraction (+24.1 by the flow) | current; flow |
| hold, routed, every mode | 0 at SS and FF; goal +12 ps at SS, TT and FF | +16.3 ps at FF on sign-off's extraction (+18.0 by the flow), +27.7 TT, +39.1 SS | current; flow |
| sign-off checks of the layout | pass | SIGNOFF PASS: 29 checks pass (lock, rebuilt, size, design, structure, bench 17 of 17, placement, grid, coverage, equiv, lvs, gatesim 24 of 24, drc, mutants, rtl, crossings, power, ir, parasitics, electrical, macros, slack 63 of 63, corners 14 of 14, routing, exceptions, constrained, clocks, sdc, goals 7 of 7); frozen, antenna, levels, faults and record not applicable (record written by `--record`) | current |
| constraint audit (clocks, sdc, constrained, exceptions) | pass | clocks 33 of 33 (port register skew 15.0 ps at SS against 35.7), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (16 exceptions, each with its reason), in all three modes | current |
| throughput ratio | at least 0.99 of min(1, 16 x 11 / R) | 0.9901 at R = 160 (sign-off's bench run). In the simulator: 0.995 at 160, **0.939 at 176, 0.947 at 200, 0.956 at 240, 0.967 at 320 (missed)** | bench `workload`; current (`make throughput-sweep`) |
| request latency | at most 10 cycles | 9 | bench `latency` |
| data latency | at most 8 cycles | 6 | bench `latency` |
| size | about 82,000 placed instances (the specification's estimate) | 140,638 synthesized cells (sign-off's count) and 173,575 placed standard cells without fill, 19,139 of them hold delay cells (HB1 to HB4 in the final netlist); T = 10 misses the throughput goal (0.9367) | current; the plan, section Planned size at T = 11 |
| outline | height 1.5 x width at 62%, frozen | 190.512 x 285.120 um | current |
| SLVT share | at most 25% of cells | 3.19% of standard cells | current |
| clock skew | 60 ps | 32.8 ps at SS, 27.9 TT, 26.8 FF | current |
| clock insertion delay | 380 ps | 289.3 to 322.0 ps at SS | current |
| routing | no router marker, signals on M1 to M7 | 0 markers; global route leaves 677 edges over their reduced capacity, all with free tracks | flow |
| DRC and LVS (sign-off decks) | no class beyond a stock block's | DRC none judged in 116 of the 580 windows (65,126 markers in 18 rules that stock blocks break too), LVS 7 of 7 | current |
| idle power | at most 15% of full load, at SS | 9.4% (3.93 of 41.67 mW) at SS; 6.0% at TT | current |
| quarter-load power | at most 40% of full load, at SS | 34.5% (14.39 mW) at SS; 32.0% at TT | current |
| no SRAM enabled in an idle cycle | none | none in 5,140 idle cycles | current |
| static IR drop | 2.4% at the peak workload | 1.69% VDD, 1.66% VSS at 106.7 mW (an estimate on the macros' typical-only Liberty) | current |
| control outputs after reset | never unknown | 12 of 12 known | current |
| scan | 32 chains, placement-ordered, flush | 32 chains, flush passes on every chain | current |
| clock gating | a gate behind another gate loads only when the gate ahead does | 1,088 gates behind 20, each enable proved to imply the one ahead (`make gate-cascade-proof`); the probe on all 1,255 gates passes in the twelve bench runs (`make gate-cascade-check`) | current |
| equivalence, routed netlist and RTL | proved | the RTL proved equal to the synthesized and to the routed netlist with `scan_en` at 0 (the project's proof); sign-off's own match passed with 145 of 115,237 compare points resting on 20,000 random cycles | CI; current |
| coverage | 90% of lines and branches | 99.84% of lines and 99.80% of branches | current |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | current |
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
  setup slack taken to RVT or LVT, setup repaired to 25 ps on the extracted routes and the
  routed checks, all in CI. At the pinned four threads a rebuild from a clean checkout
  gives the same layout byte for byte.
* The whole sign-off of the current layout (commit `6a5782d`): SIGNOFF PASS at commit
  `b1c5c77`, with every project check passing but the throughput sweep (pending).
* Release 1.0 (commit `a2cf690`): SIGNOFF PASS with the release bars from a clean
  checkout, every project check passing.
* The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and FF (one
  corner a session), the final netlist with and without supply pins, SPEF and the
  constraints of each mode. The LEF and the models of the current layout are committed in
  `views/`, and `signoff/dws.toml` holds them equal to a rebuild. The merged GDS carries no
  dates.
* The project's own checks: clock tree, scan flush, SLVT share, power ratios (judged at
  SS), idle macro enables, the four-state check, the timing model check, the throughput
  sweep and the two checks of the cascaded clock gates, which `make signoff` runs beside
  the sign-off command, and the power breakdown (`make power-breakdown`).

Open (each miss stands in `signoff/pending`):

* Throughput is 0.99 of the requirement's formula at a home round trip of 160 cycles only:
  an entry lives about 7 cycles longer than the round trip, so from 176 cycles on the block
  falls 3 to 6% short.
* Sign-off reads the fabric outputs at +58.2 ps or more, where the flow's routed timing
  read nine of them under 20 ps before its last setup stage: the two do not time the port
  budgets alike, and the cause was not looked into.
* Global routing leaves 677 edges over their reduced capacity, all with free tracks, with
  no router marker.
* Reading the RTL for the interface specification found that a done sent 0 to 3 cycles
  after its pull, which only a home that breaks the protocol sends, can lose a poison mark
  or put it on the next chunk of that ID (interface specification, Where requests meet).
  No bench run covers it.
* In no cycle of the twelve bench runs is a poison mark of the chunk table the only event
  of its rows' clock gate, so a lone poison mark is not exercised by the bench. The gate's
  enable is proved to cover it (`make gate-cascade-proof`).
* Sign-off's match of the final netlist with the RTL is not a full proof: 145
  compare points of the buffer's S3 line register rest on 20,000 random cycles. The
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
`make signoff` rebuilds the layout to GDS and the views, and runs the whole sign-off with
the project's own checks beside it (`SIGNOFF_JOBS`, eight cores by default; about three
and a quarter hours, most of it the constraint audit of the three modes). Other targets:
`make synth`, `make place`, `make route`, `make final`, `make views`,
`make timing-model-check`, `make picture`, `make picture-routed`, `make power-ratios`,
`make power-breakdown`, `make x-check`, `make throughput-sweep`,
`make gate-cascade-check`, `make gate-cascade-proof`, `make pin-table`, `make model`. The
hold ECO's targets (`eco/eco.mk`) run at commit `022cf5a` only, where they start from
release 1.0's layout.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`, and the implementation tools named in `tools/README.rst`, which also
says which tool runs each step. Open items stand in `signoff/pending`.
