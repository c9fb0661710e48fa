The second power grid and the whole sign-off of the frozen RTL
==============================================================

This record holds two things: the whole sign-off run on the layout of the frozen RTL
(commit ``19569ad``) with the first power grid (flow ``d7a45cb``, build folder ``f4``), and
the second power grid that the IR drop of that layout called for, with the layout built
from it (build folder ``f6``) and the checks run on that layout.

Whole sign-off of the frozen RTL, first grid
--------------------------------------------

``signoff run signoff/dws.toml -D layout=build/f4 -j 3 --record``, from 17:12, with the layout
runs of the second grid and one CI run beside it. The run of the first routed
layout was stopped by the kernel for want of memory after 4 hours at ``-j 2`` with CI and gate
simulations beside it (record "Routed design and the first whole sign-off"); during this one
the memory in use on the machine, layout runs included, peaked at 39.4 of 47 GB. Excerpt of
its report, rows as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 144 of 115166 compare points rest on 20000 random cycles (u_buffer.s3_line[154], ...)
   PASS  crossings    14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        5 of 5 items passed
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row dws:gatesim:*: remove the row
   PASS  macros       11 of 11 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 11.052 % (at most 2.4), 77.4 mV at clkbuf_leaf_12_clk_core (176.418, 105.03)
         fail drop/VSS: 27.93 % (at most 2.4), 196 mV at u_buffer.gen_bank[0].gen_slice[9].u_sram.u_macro
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 116 of the die's 580 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
         note: survivor 92 (control): rtl/dws_join.sv:264: '!jop_init' stuck at 1, in the logic of u_join.macro_ren

   FAIL  exceptions   3 of 4 items passed
         fail pending/*: nothing fails under the pending row dws:exceptions: remove the row
   FAIL  constrained  26 of 27 items passed
         fail pending/*: nothing fails under the pending row dws:constrained: remove the row
         note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, trst_n
   FAIL  clocks       33 of 34 items passed
         fail pending/*: nothing fails under the pending row dws:clocks: remove the row
   FAIL  sdc          34 of 35 items passed
         fail pending/*: nothing fails under the pending row dws:sdc: remove the row
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dws (not signed off): 21 passed; failed: gatesim, clocks, sdc, constrained,
   exceptions; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audit behind clocks, sdc, constrained and exceptions ran one mode after
another (func from 18:39 to 19:51, shift to 21:02, mbist to 21:40), and the whole run took
269 minutes. Its only failing items are the pending rows written when the first whole run had
ended without it. In the clocks check: every register clock pin on a built tree in every mode,
clock-pin slew 33.1 ps at TT (at most 60), port register skew 22.3 ps at SS for clk_core (at
most 35.7), and no port register over in any mode or corner. ``runs/signoff.csv`` holds the 19
figures that this run's ``--record`` wrote.

The gate simulation passed all 24 runs on the synthesized and the final netlist, each from two
random starts and all ones, ``mbist`` and ``mbist_fault`` among them; its only failing item is
the pending row that the fixed bench made stale. The ir and port_buffers items were open
(pending) and are what the second grid and the held port nets mend below. The rtl check's
note stands: 144 compare points of the buffer's S3 line register were only simulated, not
proved; the flow's own equivalence proof covers the synthesized and the routed netlist.

Why the first grid dropped so far
---------------------------------

On the ``f4`` layout sign-off's static analysis read 11.1% on VDD and 27.9% on VSS
(record "Clock gates and the frozen RTL"). Its voltage files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of that run) were read by cell and by region:

* The mean drop was 16 mV on VSS, but the standard cells beside the buffer macros' columns
  sat at 80 to 118 mV, 27 um from the nearest VSS bump. The mesh itself was too resistive:
  M8 and M9 have 0.401 ohm a square in sign-off, so a 1.2-um M9 strap has 0.33 ohm/um, and
  a bump fed two of them; the 0.36-um M8 straps, one pair in 10.26 um, spread almost
  nothing across.
* The M8 straps ran along the rails, so over the macro columns, which have no rails, M8 had
  no strap joining the M9 straps above a macro to those beside it. A macro's current could
  leave only along its own M9 straps, to the ends of the column.
* The macros draw 141.5 of the 183.7 mW (see "Macro power" below), 5.3 mW for each buffer
  macro and 8.8 mW for each register file.

Variants, estimated
-------------------

Before a flow run, grid variants were drawn on a copy of the ``f4`` routed database (the
flow's own grid script, with the settings changed), and each was solved with the static
analysis of the open tools (``analyze_power_grid``), with the per-instance power of
sign-off's peak run, the layer resistances that sign-off sets, and the bump points that
``scripts/bump_sources.py`` writes, each as a 1.2-um square on M9. These are estimates for
choosing a grid, not sign-off figures; the scripts were scratch files and are not kept.

.. list-table:: Worst static drop of each variant, estimated (mV; the limit is 16.8)
   :header-rows: 1

   * - variant
     - M8 straps (upright)
     - rail stacks
     - macro stacks
     - VDD
     - VSS
   * - 1
     - 2 um, pair every 6 um
     - one strap in two (12 um)
     - all
     - 63.2
     - 43.7
   * - 2
     - 2 um, pair every 6 um
     - 12 um, and both ends of each rail segment
     - all
     - 33.1
     - 27.2
   * - 3
     - 2 um, pair every 6 um
     - every strap (6 um)
     - all
     - 32.9
     - 27.2
   * - 4
     - 1 um, pair every 3 um
     - 6 um and ends
     - all
     - 21.7
     - 19.6
   * - 5
     - 1 um, pair every 3 um
     - 12 um and ends
     - all
     - 22.6
     - 26.6
   * - 6
     - 0.5 um, pair every 1.5 um
     - 6 um and ends
     - all
     - 12.8
     - 14.7
   * - 7
     - 0.5 um, pair every 1.5 um
     - 12 um and ends
     - all
     - 23.4
     - 26.5
   * - 8
     - 0.48 um, pair every 1.5 um
     - 6 um and ends
     - every 3 um, none at a strap's edge
     - 15.8
     - 17.2
   * - 9
     - 0.48 um, pair every 1.5 um
     - 6 um and ends
     - buffer macros every 3 um, register files all
     - 13.4
     - 15.0

Every variant has M9 straps of 2 um across the block, VDD and VSS alternating every
3 um. In variants 1 to 3 the worst cells were large clock buffers (BUFx12f, 45 uW)
near a rail's end: 64 uA on one M1 rail (70 ohm/um) and one single-cut stack (92 ohm) to
a strap 3 um away gave most of the drop, so the rails need a column of their net close to
every cell, which the narrow M8 straps give. Variants 4 and 5, and 6 and 7, show that a
stack every 12 um along a rail is too few. Variant 8 thinned the macro stacks for routing
(below); the register files, 8.36 um wide with 12.5 mA each, then lost too many, and
variant 9 gives them all back.

The second grid
---------------

Variant 9 is the grid of the flow (``flow/pdn.tcl``, plan section "Power grid and
bumps"). The grid builder still lays the rails, the stacks and the upright straps, but on
M9, where its preferred direction is upright; the script then moves those straps to M8,
ends the stacks there, leaves out three stacks in four along each rail (keeping each
segment's first and last), one macro stack in two over the buffer macros, and every stack
whose pad would reach past its strap, draws the M9 straps across with the block's supply
pins on them, and places a via array at every crossing of one net.

Two flow runs went wrong on the way, and each was stopped before its last stage:

* With 0.5-um M8 straps 0.25 um apart the router's checker found 247 spacing markers
  between VDD and VSS straps (the technology LEF asks 0.5 um beside wires of 0.5 um and
  more) and 142 step markers where one-cut stacks at a register file's edge reached 15 nm
  past their strap. 0.48-um straps and the removal of such stacks mended both.
* With a macro stack on every strap, global routing overflowed on 2,198 edges (2,161 on
  M6), against 467 on the ``f4`` layout, since the 4-cut pads over the macro columns took
  tracks from M5 to M7. One stack in two over the buffer macros brought it to 923.

The layout of the second grid
-----------------------------

Built from the frozen RTL's synthesis with the flow of commit ``2a8a69f`` (build folder
``f6``), to a merged GDS. Besides the grid, two flow changes came from the layout checks:
every buffered port net is held through the repairs (``trst_n`` had lost its buffer), and the
last repair stage repairs slew with the test inputs free of case analysis (below).

.. list-table:: Worst slack over func, shift and mbist, extracted, one corner a session (ps)
   :header-rows: 1

   * - layout
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - first grid, flow d7a45cb (record "Clock gates and the frozen RTL")
     - +7.8
     - +20.9
     - +116.8
     - +10.9
     - +166.7
     - +6.2
   * - second grid, flow 2a8a69f
     - +10.8
     - +24.8
     - +114.9
     - +10.7
     - +158.7
     - +5.9

The layout has 171,875 instances without fill (163,469 standard cells, 8,382 taps,
24 macros), 10,244 hold buffers and 0 router markers. Global routing ends with 923 edges
one track or more over the reduced capacity (910 on M6), against 467 with the first grid,
and detailed routing closes them.

.. list-table:: Own checks on the layout of the second grid
   :header-rows: 1

   * - check
     - result
   * - clock tree (routed, extracted)
     - pass: clk_core 298.7 to 353.3 ps at SS, skew 54.6 ps (43.5 TT, 40.4 FF)
   * - power ratios (TT, extracted)
     - pass: idle 14.8%, quarter 37.8% (7.80, 19.92 and 52.68 mW)
   * - no macro enable when idle
     - pass, 5,140 cycles
   * - four-state outputs after reset
     - 12 of 12 known
   * - SLVT share
     - 7.90%
   * - scan flush
     - pass, 32 chains
   * - equivalence of the routed netlist
     - proved (scan_en at 0)
   * - floorplan check, route gate
     - pass, pass

The clock skew, 61.3 ps on the first grid's layout, is 54.6 ps here with the same tree: the
routes of the early leaf moved.

A first sign-off run on this grid (``--only ir,electrical``, on a layout built before the slew
repair) read the IR drop within its limit and found the slew of scan_en's tree:

.. code-block:: text

   FAIL  electrical   16 of 20 items passed
         fail slew/func/SS: 10 pins over; worst rebuffer806/A 0.3285 ns (at most 0.32)
         fail pending/port_buffers: nothing fails under the pending row dws:electrical:port_buffers: remove the row
   FAIL  ir           2 of 3 items passed
         pass drop/VDD 2.1813 % (at most 2.4), 15.3 mV at clkbuf_8_2__f_clk_core (151.146, 223.29)
         pass drop/VSS 2.1354 % (at most 2.4), 14.9 mV at u_join.gen_rf[0].u_rf.u_macro (26.212, 16.08)
         fail pending/*: nothing fails under the pending row dws:ir:*: remove the row

Every mode holds scan_en by case analysis, so the flow's timer gave that tree no slew at all,
while sign-off reads it. The last repair stage now runs its slew repair with the test inputs
free, which resized the one inverter behind those ten (INVx1 to INVx6). The sign-off command's
layout, power and timing checks on the final layout of the second grid, with ``-D
layout=build/f6``:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  crossings    14 of 14 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 220 points of power.sources; VSS at the 240 points of power.sources
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 116 of the die's 580 windows; --seed draws others
         note: 69650 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL dws (not signed off): 16 passed; not run: lock, design, bench, coverage,
   mutants, gatesim, rtl, frozen, antenna, clocks, sdc, constrained, exceptions, rebuilt,
   levels, goals, faults, record
   figures: power_mw 183.74 (macros 141.54), ir_drop_pct 2.18 (15.3 mV), setup_slack_ns
   0.0175, hold_slack_ns 0.0049, router_violations 0, drc_violations 0

A second draw of DRC windows on the same layout (``--only drc --seed 2``):

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: the deck ran on 116 of the die's 580 windows; --seed draws others
         note: 68072 markers lie in 14 rules that stock blocks break too, and are not judged

The drop is 2.18% on VDD (15.3 mV at ``clkbuf_8_2__f_clk_core``) and 2.14% on VSS (14.9 mV
at the register file ``u_join.gen_rf[0]``), within 2.4%, as the estimate of variant 9
(13.4 and 15.0 mV) had it. Sign-off's own extraction reads 17.5 ps of setup slack and 4.9 ps
of hold slack.

Not run on this layout: the function checks (lock, design, bench, coverage, mutants, which CI
runs on every landing), rtl, gatesim and the constraint audit
(clocks, sdc, constrained, exceptions), which the whole run above covers for the same RTL on
the first grid's layout.

Macro power
-----------

Sign-off's power check gives each macro what its Liberty view states plus ``power.macro_mw``
(help text of the ``[power]`` table: "added to each instance of this macro"). The locked
limits file sets ``macro_mw`` to the requirements' 1.4 mW for a 128x64 macro and 1.1 mW
for a 64x64 register file, and the kit's ``fakeram7_128x64`` view charges 1.345 pJ on each
clock edge, 3.8 mW at 1.4 GHz whether the macro is accessed or not (its clock pin is not
gated). In the peak run of the ``f4`` layout (``power/instances.tsv``) a buffer macro came to
5.3 mW and a register file, with two clocks, to 8.8 mW: 141.5 of the 183.7 mW. The
requirements give 1.4 and 1.1 mW for a macro accessed every cycle and 0.05 mW for one
disabled, at most 32.4 mW for all 24. The IR drop and power figures of this record rest on
the larger sum. The limits file is locked, so the item stands in ``signoff/pending`` under
the project's key ``macro_power``; with the requirements' figures the macro currents would
be about a quarter of those analysed.
