Setup margin on the extracted routes
====================================

``make signoff`` at commit ``35723bb``, whose layout is that of commit ``5601224``, fails four
items that the pending list does not cover:

.. code-block:: text

   dws:goals:setup_slack_ns: 0.004343 (at least 0.02)
   dws:record:cell_area_um2: 26854, recorded as 26132 (within 523)
   dws:record:power_mw: 106.67, recorded as 109.07 (within 2.18)
   dws:record:setup_slack_ns: 0.004343, recorded as 0.029834 (within 0.0143)

The goal is the one that ``signoff/dws.toml`` sets (+20 ps of setup slack), and
``runs/signoff.csv`` still held the figures of release 1.0's layout, since no run with
``--record`` had ended on a later layout.

Cause
-----

The repair on the extracted routes repaired setup only where a path failed, and the hold
repair after it could take a path's setup slack down to 15 ps. That guard rested on sign-off
reading setup about 10 ps better than the flow, which held on release 1.0's layout (+19.0 ps
in the flow, +29.8 ps in sign-off) and on that of ``d91862f`` (+16.4, +23.9), but not on that
of ``5601224`` (+6.1, +4.3). Its worst path at SS runs inside egress, with 30 ps of tree skew
against it (record "Clock gates ahead of the row gates").

A first try repaired setup to 25 ps in that stage (a build folder of its own, from the
``6_fill.odb`` of ``5601224``). The stage then read 25.0 ps, but the routed and extracted
design read 16.1 ps at SS: nine outputs of the fabric port were under 20 ps. The port
budgets take the register nearest the mean clock arrival as their reference (sign-off's
``at_mean_arrival``), and with SS and FF loaded together that register is chosen against
both corners, while sign-off and the flow's routed timing load one corner a session. The
repair, which needs FF for hold, judged the port paths against another reference.

Fix
---

Commit ``9b2b6a4``:

* ``flow/eco.tcl`` repairs setup on every path under 25 ps before the hold repair, whose
  setup guard rises from 15 to 22 ps, and writes ``7_eco.odb``.
* ``flow/eco_setup.tcl``, a new last stage, loads SS alone, repairs setup to 25 ps, routes
  the changes and extracts the routes again, and repeats this, at most three times, until
  the extracted routes keep 22 ps. It writes the final database and netlist.
* ``scripts/route_gate.py`` counts the router markers of the new stage's routing.

The plan gives the margin in section Setup margin; ``signoff/dws.toml`` names it as the
setup goal's reason. Commit ``6a5782d`` changed only a comment of the new stage, so the
layout is named after it; its rebuild gave the same ``final.def``.

Result of the flow
------------------

The layout was built from the stages of the layout of commit ``5601224`` (the same
``6_fill.odb``: the rebuild at the start of the run gave ``final.def`` ``9255ae0d...`` again),
at four threads, on 2026-12-25. ``final.def`` has SHA-256 ``c33670df...``, equal to the one
built from the same scripts in a build folder of its own before the commit.

.. code-block:: text

   eco (SS and FF):
   before the repair:   ss  setup  6.1 ps   hold 26.9 ps
   SLVT data cells and registers: 9812, to RVT 4588, to LVT 1882
   [INFO RSZ-0094] Found 56 endpoints with setup violations.
   [INFO RSZ-0051] Resized 120 instances: 19 up, 0 up match, 4 down, 97 VT
   after the setup repair:   ss  setup 25.0 ps   hold 26.6 ps
   [INFO RSZ-0032] Inserted 3888 hold buffers.
   after the hold repair:    ss  setup 25.0 ps   hold 36.9 ps
   eco_setup (SS alone):
   before the repair:        ss  setup 16.1 ps   hold 37.0 ps
   [INFO RSZ-0051] Resized 55 instances: 1 up, 0 up match, 9 down, 45 VT
   round 1, routed and extracted:   ss  setup 21.1 ps
   [INFO RSZ-0051] Resized 22 instances: 3 up, 0 up match, 3 down, 16 VT
   round 2, routed and extracted:   ss  setup 24.1 ps
   worst setup slack at SS after 2 rounds: 24.1 ps (target 22 ps)

The routed timing (one corner a session) reads setup +24.1 ps at SS, +110.0 at TT and
+154.4 at FF, and hold +18.0 ps at FF, +28.1 at TT and +37.0 at SS, in the func and mbist
modes. The route gate passes with no router marker. Global routing is that of the layout of
``5601224`` (677 edges over their reduced capacity, all with free tracks).

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record --only ..."`` at commit ``a0f745d`` (sign-off 1.6d,
-j 8, from 15:25 to 16:46, with the project's checks beside it), with every check but coverage, mutants
and the constraint audit (clocks, sdc, constrained, exceptions):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  bench        17 of 17 items passed, 155 s
   PASS  placement    4 of 4 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  lvs          7 of 7 items passed, 877 s
   PASS  grid         7 of 7 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 1198 s
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  rtl          7 of 7 items passed, 1820 s
   PASS  crossings    14 of 14 items passed, 2944 s
   PASS  macros       11 of 11 items passed, 3017 s
   PASS  power        5 of 5 items passed, 3583 s
   PASS  electrical   19 of 19 items passed, 3655 s
   PASS  parasitics   3 of 3 items passed, 3664 s
   PASS  corners      14 of 14 items passed, 3685 s
   PASS  slack        63 of 63 items passed, 3689 s
   PASS  ir           2 of 2 items passed, 3923 s
   PASS  routing      6 of 6 items passed, 4507 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL dws (not signed off): 23 passed; not applicable: frozen, antenna, levels,
   faults, record; not run: coverage, mutants, clocks, sdc, constrained, exceptions

The goals now read:

.. code-block:: text

   setup_slack_ns 0.026012 (at least 0.02)
   hold_slack_ns 0.016325 (at least 0.012)
   throughput_ratio 0.9901 (at least 0.99)

The worst setup path at SS, in the func and mbist modes, runs from
``u_mbist.broadcast_q[1][12]`` to the write address of a join register file (+26.0 ps). The
outputs read +58.2 ps or more in sign-off (``fab_dat_id[6]`` the worst), where the flow's
routed timing read nine fabric outputs under 20 ps before the last stage; the two do not
time the port budgets alike, and this run does not say which reference sign-off took. Hold is +16.3 ps at FF, +27.7 ps at TT and +39.1 ps
at SS. IR drop is 1.69% on VDD and 1.66% on VSS. DRC judges nothing in the 116 windows of
this draw (65,126 markers in 18 rules that stock blocks break too). The match with the RTL
rests 145 of 115,237 compare points on 20,000 random cycles, as before.

``runs/signoff.csv`` was written by this run (``--record``). Rows of checks that did not run
keep their values from release 1.0's whole run: excepted_endpoints, exceptions,
max_delays_ns and timed_endpoints, all from the constraint audit. The rows that changed:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded before (release 1.0)
     - recorded now
   * - cell_area_um2
     - 26,132
     - 26,854.5
   * - power_mw
     - 109.066
     - 106.671
   * - setup_slack_ns
     - 0.029834
     - 0.026012
   * - hold_slack_ns
     - 0.005456
     - 0.016325
   * - wire_length_um
     - 1.2405e+06
     - 1.26109e+06
   * - synth_cells
     - 140,737
     - 140,638
   * - bench_lines_per_cycle, throughput_ratio
     - 0.9925
     - 0.9901

After the commit of ``runs/signoff.csv``, ``signoff run signoff/dws.toml --only
size,placement,record`` on the same build compares the figures that those checks measure:

.. code-block:: text

   PASS  record       5 of 5 items passed, 0 s
           pass cell_area_um2: 26854, recorded as 26854 (within 537)
           pass synth_cells: 1.4064e+05, recorded as 1.4064e+05 (within 2.81e+03)

After the stage's comment changed, the stage ran again from ``7_eco.odb`` and gave the same
``final.def`` (``c33670df...``); ``make views`` then changed only the views' first line, and
``signoff run ... --only lock,rebuilt`` passes 2 of 2 and 4 of 4. The project's proof
(``make equiv equiv-final``) proves the RTL equal to the synthesized and to the final netlist
with ``scan_en`` at 0.

``make ci`` on a clean clone of commit ``40b0db9``, with an empty home folder, passed 10 of
10 steps in about 49 minutes, and its flow gave the same ``final.def`` (``c33670df...``).

Project checks
--------------

``make signoff`` ran the project's checks beside the command, on the same build:

.. code-block:: text

   SS  clk_core  sinks  37370  insertion  289.3 ..  322.0 ps  skew  32.8 ps  pass
   scan_flush: PASS, 32 chains flushed, 96 bits each
   SLVT share 3.19% against at most 25%: PASS
   idle           SS        3.930      3.094     9.4%     15%     100.0%  spef
   quarter        SS       14.387     25.970    34.5%     40%     100.0%  spef
   power_ratios: PASS
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset
   timing model SS: 5630 figures, 5630 pass, 0 fail, 0 other faults; ...
   timing model TT: 5630 figures, 5630 pass, 0 fail, 0 other faults; ...
   timing model FF: 5630 figures, 5630 pass, 0 fail, 0 other faults; ...
   throughput_sweep: FAIL
   gate_cascade: PASS
   gate_cascade_proof: PASS

The throughput sweep fails as ``signoff/pending`` lists (0.939 at a round trip of 176
cycles to 0.967 at 320).

Not done
--------

* The layout has no whole sign-off and so is not signed off: this run left out the
  constraint audit (clocks, sdc, constrained, exceptions), which has not ended in any run
  since release 1.0, and coverage and mutants. Those two judge the RTL and the bench, which
  did not change since the whole run of the layout of ``5601224``, where both passed.
* The record's four figures of the constraint audit are still those of release 1.0's run.
* Why sign-off reads the fabric outputs better than the flow's routed timing (+58.2 ps or
  more, against nine under 20 ps in the flow before its last stage) was not looked into.
