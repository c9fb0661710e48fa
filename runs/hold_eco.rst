Hold ECO on release 1.0's routed layout
=======================================

Release 1.0 met hold at FF by 5.5 ps on sign-off's extraction, and the chip's flat
timing reads hold inside a block 4 to 6 ps worse than the block alone. This run
repairs hold again on the routed, filled database of release 1.0, as an ECO that
changes nothing but added delay cells, and is the layout of release 1.1.

What ran
--------

The flow rebuilt release 1.0's layout (commit ``c95e021``) from commit ``39a2f18`` at
four threads: ``final.def`` SHA-256 ``ee347c03ad85f445...`` and ``final.v``
``084d9384fd68...``, equal to release 1.0's. ``make eco`` then ran the two ECO stages
on it, ``eco/hold_repair.tcl`` (extraction, hold repair, legalisation, incremental
global route, about three minutes) and ``eco/hold_route.tcl`` (detailed route of the
changed nets, fill, netlist, about two minutes). A second build of the ECO from the same
inputs gave the same ``final.def`` (``9012e46d6e14...``), ``final.v``
(``0eb71d12e634...``) and, with its dates cleared, ``final.gds`` (``77b7cbcbbbed...``).

The margin of 18 ps is derived in the plan (section Hold margin). Hold was repaired on
the extracted routes of all three modes at SS and FF at once, and a hold cell could not
take the flow's setup slack under 15 ps.

Three ECOs were tried, each judged by sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Resized
     - Start cells moved
     - frozen
   * - Cells free, setup margin 25 ps with a setup repair after
     - 7,825
     - 1,689
     - 7
     - fails placement
   * - Cells free, setup margin 15 ps
     - 7,825
     - 1,679
     - 2 (unchanged cells shifted by one and two sites)
     - fails placement
   * - Every placed cell locked through the repair (kept)
     - 7,957
     - 0
     - 0
     - 7 of 7 pass

Left free, the hold repair resized the drivers of its new cells and shifted two
neighbours aside to make room, which the frozen placement fails. Locked, it only inserts
cells, and needed 132 more. A fourth trial at a margin of 20 ps added 11,141 cells and read
+19.3 ps at FF in the flow. It was not kept, because 18 ps already met the target on
sign-off's extraction.

Cells added
-----------

7,946 ``HB1xp67_ASAP7_75t_R``, 9 ``HB2xp67_ASAP7_75t_R`` and 2 ``BUFx2_ASAP7_75t_R``. No
cell was resized or removed. Of the 7,957, 7,045 drive a scan input (``SI``) of a flop and
707 a data input, and the rest drive earlier hold cells or gates in front of the data
inputs and macro pins. Most of the padding is therefore on the scan paths from one flop to
its neighbour in the chain, which are short in every mode at FF. The map of the added
cells (``make eco-cell-map``) shows them spread over the standard-cell area:

.. image:: ../doc/eco_hold_cells.png
   :width: 190

Routing
-------

The incremental global route rerouted 8,350 nets and began with an overflow of 9, which
its rerouting passes resolved (the router prints no count after them). The detailed route
of the changed nets took 30 to 52 s at four threads in the two builds, and its markers
fell from 315 to 0 in five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

16,053 nets were routed again (sign-off's ``nets_rerouted``): the 7,957 new ones and 8,096
whose pins changed. The 504 global-route overflow edges of release 1.0 lie on M6 over the
join register files. In the final DEF, 35 of the rerouted nets have M6 wire over those
macros (34 of them had before the ECO), and 1,241 nets in all have M6 wire there, against
1,240 before. The ECO's cells sit mostly away from that column, and the router left no
marker there.

Sign-off's frozen check
-----------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 490 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass logic: 0 changes
   figures: cells_added=7957 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16053

Timing before and after
-----------------------

Sign-off's slack check on release 1.0's rebuilt layout (``signoff run signoff/dws.toml
--only slack,corners``) and on the ECO's layout (the whole run below), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold SS
     - Hold TT
     - Hold FF
     - Setup SS
   * - func, before
     - +27.0
     - +15.9
     - +5.5
     - +29.8
   * - func, after
     - +35.7
     - +25.7
     - +14.6
     - +28.9
   * - shift, before
     - +27.0
     - +15.9
     - +5.5
     - +600.0
   * - shift, after
     - +35.7
     - +25.7
     - +14.6
     - +600.0
   * - mbist, before
     - +27.0
     - +15.9
     - +5.5
     - +29.8
   * - mbist, after
     - +35.7
     - +25.7
     - +14.6
     - +28.9

The worst hold paths at FF and SS:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before
     - After
   * - func, FF
     - ``u_buffer.s3_line[463]`` to buffer SRAM bank 1 slice 7, +5.5
     - ``u_buffer.s3_line[262]`` to buffer SRAM bank 1 slice 4, +14.6
   * - func, SS
     - ``u_ingress.skid_q[7]`` to ``u_tracker.gen_home[15].gen_slot[3].addr_q[12]``, +27.0
     - ``u_tracker.gen_home[8].gen_slot[0].addr_q[9]`` to ``gen_entry[8].addr_q[9]``, +35.7
   * - shift, FF
     - ``u_buffer.s3_line[463]`` to buffer SRAM bank 1 slice 7, +5.5
     - ``u_buffer.s3_line[262]`` to buffer SRAM bank 1 slice 4, +14.6
   * - shift, SS
     - ``u_ingress.skid_q[7]`` to ``u_tracker.gen_home[15].gen_slot[3].addr_q[12]``, +27.0
     - ``u_tracker.gen_home[8].gen_slot[0].addr_q[9]`` to ``gen_entry[8].addr_q[9]``, +35.7
   * - mbist, FF
     - ``u_buffer.s3_line[463]`` to buffer SRAM bank 1 slice 7, +5.5
     - ``u_buffer.s3_line[262]`` to buffer SRAM bank 1 slice 4, +14.6
   * - mbist, SS
     - ``u_ingress.skid_q[7]`` to ``u_tracker.gen_home[15].gen_slot[3].addr_q[12]``, +27.0
     - ``u_tracker.gen_home[8].gen_slot[0].addr_q[9]`` to ``gen_entry[8].addr_q[9]``, +35.7

The worst path at FF still ends on a buffer SRAM's write-data pin, whose hold requirement
comes from the macro's typical-only view, so the FF figures are estimates. The flow's own
routed timing read +16.6 ps at FF, +27.0 ps at TT and +36.6 ps at SS for hold and +18.8 ps
at SS for setup (before: +9.4, +16.7, +25.9 and +19.0), so sign-off now reads hold at FF
2.0 ps tighter than the flow, where the derivation allowed 4.

Project checks on the ECO's layout
----------------------------------

``make eco-own-checks``, after the ECO:

.. code-block:: text

   SS  clk_core  sinks  37354  insertion  284.3 ..  322.8 ps  skew  38.5 ps  pass
   TT  clk_core  sinks  37354  insertion  218.7 ..  246.7 ps  skew  28.0 ps  pass
   FF  clk_core  sinks  37354  insertion  181.6 ..  214.0 ps  skew  32.4 ps  pass
   clock tree check: pass
   SLVT share 7.49% against at most 25%: PASS
   idle              7.204      3.094    13.8%     15%     100.0%  spef
   quarter          19.345     25.970    37.2%     40%     100.0%  spef
   power_ratios: PASS
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset
   timing model SS, TT, FF: 5630 figures, 5630 pass, 0 fail
   scan_flush: PASS, 32 chains flushed, 96 bits each

The scan flush ran on the ECO's routed netlist with the chains that the flow stitched. The
full-load standard-cell power of the workload run rose from 51.70 to 52.04 mW at TT.

Whole sign-off of the ECO's layout
----------------------------------

``make signoff`` in the working checkout of commit ``e708214`` (layout and views already
built there), from 08:47 on 2026-12-23, sign-off 1.6d at ``-j 3``, without ``--record``:
``signoff run signoff/dws_eco.toml -j 3 --out build/signoff/dws-eco``. The project's
checks of that target were run on their own instead (``make eco-own-checks``, above). By
the time of this record the run had passed the slack check in every mode and corner (the
after figures above) and was still in the constraint audit, so it has no verdict here.
Its ``record`` check has no row of ``dws-eco`` in ``runs/signoff.csv`` to compare with.

Left for release 1.1: a whole run with ``--record``, which writes the ECO's rows, and then
a release run from a clean checkout.
