Stack pads, macro clock gates and the whole sign-off of commit 0135e59
======================================================================

This record holds the whole sign-off run from a clean checkout of commit ``0135e59`` and the
changes that the margins of the frozen RTL called for: thin stack pads on M6 against the
global-route overflow, a tree repair after the macro clock buffers against the skew, and,
after the idle run's power breakdown, a clock gate at every macro and at every macro
wrapper's BIST comparator (commit ``c95e021``). Build folders are named in brackets. Each
layout was built by the flow at four threads, from the synthesis of the frozen RTL
(``f6``'s netlist, which a clean synthesis reproduces byte for byte) or from the scan
database of ``v4``.

Overflow on M6
--------------

The second grid's layout (``f6``) overflowed on 923 gcell edges in global routing, 910 of
them on M6, with 0 markers after detailed routing. Of the 825 congested cells in the
report, 233 lay over the join register files (x 22.0 to 30.4 um) and 505 over and beside
the second buffer column (x 156.4 to 173.1 um), at a pitch of 3 um in x, the pitch of the
macro stacks of one net. Most had a capacity of 4 tracks where the layer gives 7.

The DEF showed why. Every stack of the grid, 31,078 from the rails and 6,563 over the
macros, carried an M6 patch of the grid builder 54 nm tall (``NEW M6 54 + SHAPE DRCFILL``),
which fills the stack's single V5 pad of 11 nm on every side. M6 wires are 32 nm wide,
and the technology asks 72 nm of spacing beside anything wider than 33 nm, so each patch
closed three tracks. The grid script now draws the single-cut V5 vias like the
technology's own V5 via (11 nm along M6 only, and 23 nm there so that the pad meets M6's
minimum area of 0.0021875 um2 at 70 x 32 nm) and removes the patches, since the V5 and V6
pads then form one rectangle.

.. list-table:: Global routing and routed timing, frozen RTL
   :header-rows: 1

   * - build
     - change
     - overflow (M6)
     - setup SS
     - hold FF
     - skew SS / TT / FF
   * - f6
     - second grid (flow ``2a8a69f``)
     - 923 (910)
     - +10.8 ps
     - +5.9 ps
     - 54.6 / 43.5 / 40.4 ps
   * - v1
     - V5 pads redrawn after the patches were made, macro buffers beside the leaf buffers
     - 988 (965)
     - -1.0 ps
     - +5.8 ps
     - 43.7 / 39.7 / 39.7 ps
   * - v4
     - V5 pads redrawn and the M6 patches removed (commit ``e40837c``)
     - 179 (175)
     - +18.7 ps
     - +5.7 ps
     - 43.5 / 41.4 / 46.6 ps

In ``v1`` the pads were redrawn but the patches, already made, stayed, and the overflow
rose. In ``v4`` the M6 resource grew by 5.6% (1,312,421 to 1,386,404 tracks before the
layer adjustment) and detailed routing stayed at 0 markers. The remaining overflow of
``v4`` lies over the join register files, which keep a stack on every strap for their
current.

Clock skew
----------

The clock script's arrival of every sink on ``f6`` (``CLOCK_CHECK_ARRIVALS``) spread from
303.5 to 328.1 ps at SS between the 1st and the 99th percentile; the skew of 54.6 ps came
from a few tails. The 89 sinks over 333 ps were the macro clock pins, the BIST comparator
registers of the macro wrappers and a few registers near the macro columns; at FF the
latest were the macros of slices 7 to 9 and their comparators. On ``v4`` the nets of these
sinks were traced: the tree step hung each macro's buffer on the net that fed the nearest
leaf, and two nets along the macro columns, where registers are few, took 18 of the 24
buffers with their wires (``clknet_leaf_26_clk_core`` ten, ``clknet_7_6__f_clk_core``
eight). The latest registers hung below those two nets.

.. list-table:: Trees tried, from the scan database of v4
   :header-rows: 1

   * - build
     - change
     - skew SS / TT / FF
     - insertion SS
     - setup SS
   * - v3 (from f6)
     - each macro buffer beside the leaf buffer instead of at the macro
     - 60.5 / 53.1 / 52.2 ps
     - 297.1 to 357.6 ps
     - +8.0 ps
   * - v5
     - each macro buffer on the net of the nearest leaf buffer input
     - as v4 (the same nets were chosen)
     - as v4
     - as v4
   * - v6
     - at most two macro buffers on a net
     - 101.7 / 89.9 / 85.6 ps
     - 290.6 to 392.2 ps
     - +16.9 ps
   * - v7
     - tree repair after the macro buffers, judged by slack
     - 43.2 / 42.7 / 47.7 ps
     - 290.3 to 333.5 ps
     - +33.8 ps
   * - v8
     - tree repair after the macro buffers, by skew alone (commit ``b4fc502``)
     - 37.7 / 35.2 / 41.2 ps
     - 297.0 to 334.7 ps
     - +11.6 ps
   * - v9 (from v8)
     - and a tree repair on the routed database
     - as v8
     - as v8
     - as v8
   * - v10
     - clock buffers in LVT
     - 52.7 / 45.1 / 44.6 ps
     - 343.0 to 395.7 ps
     - +2.6 ps

In ``v6`` the capped nets sent the last macros to far nets (up to 30 um of wire). In
``v7`` the tool judged its clk_core round by slack and took it back. On the routed
database (``v9``) its round would have missed setup by 1.2 ps and was taken back too. LVT
buffers would have saved about a quarter of the tree's internal power, but ``v10`` missed
the insertion limit of 380 ps. With the macro clock gates below, the macro buffers went
altogether: the tree builder takes each gate as a sink and balances what lies behind it.

Idle power
----------

``make power-ratios`` on ``v4`` gave 8.25 of 53.33 mW, 15.5% of full load, over the
specification's 15% (``f6``, of the same RTL, had given 14.8%). The breakdown of both runs
by class (``make power-breakdown``, TT, extracted):

.. list-table:: Standard-cell power of v4 by class (mW)
   :header-rows: 1

   * - class
     - cells
     - idle
     - full load
   * - clock tree ahead of the gates, SLVT
     - 510
     - 5.973 (72.4%)
     - 5.973
   * - buffers at the macro clock pins
     - 24
     - 0.699 (8.5%)
     - 0.699
   * - clock gates
     - 1,202
     - 0.640 (7.7%)
     - 0.956
   * - registers on ungated clocks
     - 464
     - 0.654 (7.9%)
     - 0.745
   * - clock tree behind the gates
     - 2,272
     - 0.130
     - 6.208
   * - registers behind gates
     - 37,005
     - 0.030
     - 21.263
   * - combinational
     - 122,243
     - 0.128
     - 17.540
   * - total
     -
     - 8.254
     - 53.384

Leakage was 0.28 mW of the idle 8.25 (3.4%), so no threshold swap could bring the ratio
under 15%: without any leakage it would still be 15.0%. At idle 1,201 of the 1,202 gates
passed under 1% of the edges, so the gating of the registers behind them was already
complete. What ran in every cycle was the tree ahead of the gates, the 24 macro buffers,
each driving a macro clock pin of 25 fF, and the registers on ungated clocks, 96 of which
are the BIST comparators of the macro wrappers (active, check, expect and fail). The
kit's Liberty of the macros also charges 1.345 pJ on every clock edge, enabled or not,
which gave 108.6 mW of macro power at idle.

The RTL therefore changed after freeze (commit ``c95e021``). Each macro wrapper now holds
a clock gate on the macro, enabled by its chip enable (or its read or write enable for a
register file), and one on its comparator, open while the memory test runs and in the
cycle after. A gated macro sees the same edges with its enables high as before, so its
function does not change. The tree step no longer places macro buffers. The bench passed
17 of 17 runs on the RTL (sign-off ``--only design,bench``), and the flow's equivalence
proved both the synthesized and the routed netlist equal to the RTL.

.. list-table:: Before and after the macro clock gates
   :header-rows: 1

   * - figure
     - v4 (commit ``e40837c``)
     - v11 (commit ``c95e021``)
   * - synthesized cells
     - 140,105
     - 140,761 (48 more clock gates)
   * - idle / full load, standard cells
     - 8.25 / 53.33 mW, 15.5%
     - 7.20 / 51.70 mW, 13.9%
   * - quarter load
     - not run
     - 19.25 mW, 37.2%
   * - macro power at idle / full load
     - 108.6 / 108.8 mW
     - 3.1 / 86.7 mW
   * - clock tree ahead of the gates at idle
     - 5.97 mW, 510 cells
     - 5.67 mW, 409 cells
   * - clock skew SS / TT / FF
     - 43.5 / 41.4 / 46.6 ps
     - 38.5 / 28.1 / 32.4 ps
   * - insertion at SS
     - 291.4 to 334.9 ps
     - 284.0 to 322.5 ps
   * - setup SS / hold FF, routed
     - +18.7 / +5.7 ps
     - +19.0 / +9.4 ps
   * - global-route overflow
     - 179 edges
     - 504 edges, all on M6 over the join register files
   * - router markers
     - 0
     - 0

The idle power of ``v11`` is now 79% the tree ahead of the gates (5.67 mW), 10% the gates
and 7% the registers on ungated clocks. The overflow over the register files grew with the
new placement around them (109% of what detailed routing can fill in the tightest cell,
0.4% of the die over 100%), and detailed routing still closed with 0 markers. The register
files keep a stack on every strap because the worst VSS drop of the whole run below sits
beside them, at (32.1, 27.5) um.

The join's read check
---------------------

Mutant 92 (``!jop_init`` stuck at 1 in the read enable of the join macros) had survived:
it reads a register file during an initialisation, and no port shows it. The interface
specification now states when a join macro word is read, and the register file model
fails a read of a word that has not been written since the core reset ended; the bench
tells the model when the core reset ends. With the macro clocks gated, the model keeps the
epoch of each word's last write instead of clearing a bitmap in reset. With the mutant
applied to a copy of the RTL, ``make sim-workload`` fails on its first initialisation:

.. code-block:: text

   ERROR: models/fakeregfile_64x64.sv:114: read of word 0, not written since the core reset ended

Without it every run passes. In the whole run below the mutant check listed no survivor.

Whole sign-off of commit 0135e59
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``0135e59`` with an
empty build folder, from 22:59 to 03:01, with layout runs of this record beside it. The
flow rebuilt the layout of ``v4`` exactly: the same synthesized netlist and the same
``final.def`` (SHA-256 ``c0adb5b6...``), as ``f6`` had been rebuilt exactly before it. The
memory in use on the machine peaked at 32.2 of 47 GB. Excerpt of the report, rows as
printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    14 of 14 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: 66479 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          34 of 34 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the whole run (commit 0135e59, layout v4)
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst over modes and corners
     - +25.7 ps (SS), +5.0 ps (FF)
   * - clock latency, skew, port register skew, clock slew
     - 282.7 ps, 43.1 ps, 20.4 ps, 27.3 ps
   * - peak power (macros by the kit's Liberty)
     - 152.0 mW, 109.1 mW in the macros
   * - static IR drop
     - 1.72% on VDD (12.0 mV), 1.92% on VSS (13.4 mV), limit 2.4%
   * - coverage
     - 99.84% of lines, 99.80% of branches
   * - mutants
     - 30 of 30, 20 of 20 in control logic (survivor 92 caught)
   * - gate simulation
     - 24 of 24 runs, ``mbist`` and ``mbist_fault`` among them
   * - DRC
     - none judged in 116 of the 580 windows

The constraint audit ran one mode after another at SS (func from 00:05 to 01:02, shift to
01:47, mbist to about 02:48) and took most of the run. The project's own checks that ``make signoff``
runs after the command gave:

.. code-block:: text

   clock tree check: pass     (skew 43.5 ps SS, 41.4 TT, 46.6 FF; insertion 291.4 to 334.9 ps SS)
   scan_flush: PASS, 32 chains flushed, 96 bits each
   SLVT share 8.12% against at most 25%: PASS
   power_ratios: idle: 15.5% of full-load standard-cell power, limit 15%
   power_ratios: FAIL         (idle 8.252 of 53.333 mW, quarter 38.3%)
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset

So the sign-off command signed the layout of commit ``0135e59`` off, and the project's own
power ratio check did not, which the macro clock gates above answer. Make returned 2.

``runs/signoff.csv`` holds the 19 figures that this run's ``--record`` wrote, with those of
size, placement, routing, power and slack renewed on the layout of commit ``c95e021``
(``--only ... --record``), which the flow builds now.

What was not run
----------------

The layout of commit ``c95e021`` has had no whole sign-off run. On it ran the flow's checks
(route gate, floorplan and pin tables, clock tree, scan flush, equivalence of both
netlists), the project's own checks (power ratios, idle macro enables, four-state check,
SLVT share, timing model check), and sign-off's rebuilt, timing, power and IR checks by
``--only``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed

Sign-off read setup +29.8 ps at SS and hold +5.5 ps at FF (+27.0 SS, +15.9 TT), 109.1 mW at
the peak workload with 68.0 mW in the macros (the Liberty's figures), and a static drop of
1.43% on VDD (10.0 mV) and 1.63% on VSS (11.4 mV). Its gate simulation passed 24 of 24
runs on the synthesized and the final netlist, ``mbist`` and ``mbist_fault`` among them
(``--only gatesim``), and DRC and LVS passed (``--only drc,lvs``: no violation judged in 116
of the 580 windows, 66,710 markers in 18 rules that stock blocks break too). Its mutants,
coverage and constraint audit have not run on it.
