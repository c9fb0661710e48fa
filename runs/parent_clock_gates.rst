Clock gates ahead of the row gates
==================================

The layout of commit ``d91862f`` missed the idle power ratio at SS: 7.12 of 43.19 mW, 16.5%
against 15%. Of the idle power 4.50 mW was the free-running clock tree from the root to the
1,251 clock gates, with its wires and the gates' clock pins. A walk of the routed tree from
``clk_core`` found 368 buffers, 1,249 gate clock pins and 290 free-running registers below
the root, with the gates at depths 6 and 7. Most gates are row-level gates of three units:

.. list-table::
   :header-rows: 1

   * - unit
     - row-level gates
     - enable
   * - chunk table
     - 256 row gates, 256 owner gates
     - a push, issue, pull, poison or decision of the row; a push of the row
   * - join
     - 64 stream gates, 256 transaction gates
     - an append, move or completion of the stream or record
   * - tracker
     - 16 x 5 slot gates, 16 x 11 entry gates
     - a push or shift of the slot; a pick of the entry

Fix
---

The 1,088 gates now take their clock from 20 gates ahead of them (commit ``5dcd585``). The
chunk table and the join have four new gates, whose enables are ORs of registers that cover
every enable behind them (the chunk table's takes ``j1_valid`` for ``j2_write``). A
tracker slot or entry loads only with a push or a head in its home, so those gates take the
home's own gated clock. No register loads in a cycle other than before, so the ports see no
change: the twelve bench runs pass on this RTL.

A gate behind another gate loses an edge if the enable ahead misses one of its own. Two
checks guard that rule. ``make gate-cascade-check`` binds a probe to every gate in all
twelve bench runs (1,255 gates, 0 never enabled). ``make gate-cascade-proof`` takes the three
units with their registers as inputs and proves each enable behind a gate implies the
enable or test enable ahead (1,088 gates behind 20, all proved). Both were seen to fail on
a copy of the RTL:

.. code-block:: text

   j1_valid out of the rows' enable, c_valid[1] out of the transactions' enable:
     workload.log: 1255 gates, 709205 enabled edges checked, 19 gates missed edges
     random.log: no BENCH PASS
     gate_cascade: FAIL
   data_err_valid out of the rows' enable:
     gate_cascade: PASS (in no cycle of the twelve runs is data_err_valid the only term)
     dws_chunk_table: 256 gates behind u_rows_gate: FAILED
     gate_cascade_proof: FAIL

The change was reviewed against the requirements and the plan (design review record,
section Findings on the cascaded clock gates). The review found no functional fault, and its
finding on the probe's blind spot led to the proof.

Result
------

The layout was built from a clean build folder at commit ``5601224`` (the RTL of ``5dcd585``
and the simulator rule's extra files, which do not reach the layout), at four threads, from
08:07 to 08:50 on 2026-12-24. The flow reads:

.. code-block:: text

   before the repair:
   ss         setup      6.1 ps  hold     26.9 ps
   ff         setup    163.6 ps  hold     13.0 ps
   SLVT data cells and registers: 9812, to RVT 4588, to LVT 1882
   [INFO RSZ-0032] Inserted 3888 hold buffers.
   ss_setup_ns 0.0061  ss_hold_ns 0.0370  ff_hold_ns 0.0180  tt_hold_ns 0.0282

.. list-table::
   :header-rows: 1

   * - figure
     - layout ``d91862f``
     - layout ``5601224``
   * - idle, SS
     - 7.12 mW, **16.5% (missed)**
     - 3.92 mW, 9.4%
   * - quarter load, SS
     - 16.94 mW, 39.2%
     - 14.38 mW, 34.5%
   * - full load, SS
     - 43.19 mW
     - 41.67 mW
   * - idle and quarter load, TT
     - 13.1%, 36.7%
     - 6.0%, 32.0%
   * - clk_core insertion and skew, SS
     - 278.2 to 314.1 ps, 35.8 ps
     - 289.3 to 322.0 ps, 32.7 ps
   * - setup SS, flow
     - +16.4 ps
     - +6.1 ps
   * - hold FF, TT and SS, flow
     - +17.8, +27.5, +42.9 ps
     - +18.0, +28.2, +37.0 ps
   * - SLVT share
     - 3.42%
     - 3.15%
   * - global route
     - 294 edges over reduced capacity
     - 677 edges over reduced capacity, all with free tracks
   * - router markers
     - 0
     - 0

On the same build the routed netlist is proved equal to the RTL with ``scan_en`` at 0, the
timing models agree with the routed timing in 5,630 of 5,630 figures a corner, the 12
control outputs are known after reset, no macro is enabled in 5,140 idle cycles, and the 32
scan chains flush.

The setup slack fell by 10 ps. The worst path at SS runs inside egress, from
``p4_status[1]``, which sits behind the P4 gate (clock at 300.2 ps), to
``evt_corrected``, on a free-running leaf (clock at 269.9 ps), so 30 ps of tree skew go
against it. The tree builder balances the deeper gated branches against the rest, and this
pair came out on opposite sides. Setup repair on the extracted routes runs only where a path
fails, so nothing took the path back to a margin.

Sign-off timing
---------------

``signoff run signoff/dws.toml --only slack,corners`` on this layout, beside the whole
sign-off of the layout of commit ``d91862f`` and the CI run, passes 63 of 63 and 14 of 14:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 4125 s
   PASS  corners      14 of 14 items passed, 4127 s
   figures: period_ns=0.714 setup_slack_ns=0.004343 hold_slack_ns=0.016344

The worst setup path at SS is the same egress path, and hold reads +16.3 ps at FF, +27.7 ps
at TT and +39.2 ps at SS in the func mode.

Other sign-off checks
---------------------

``signoff run signoff/dws.toml --only rebuilt,size,design,structure,grid,placement,equiv,rtl,electrical,parasitics,routing,crossings,macros,power,ir,gatesim,lvs -j 3``
on this layout passed all 17 (gatesim 24 of 24 on the synthesized and final netlists, rtl
with 145 of 115,237 compare points resting on 20,000 random cycles). With slack and corners
that makes 19 of sign-off's checks. Not run on this layout: lock, bench, coverage, mutants
(these pass in CI on this RTL), drc and the constraint audit.

Not done
--------

* The whole sign-off of this layout has not run. It takes about five hours here, and the
  constraint audit is most of it.
* Setup at SS keeps +4.3 ps on sign-off's extraction, against the plan's aim of +20 ps. A
  setup repair to a margin on the extracted routes is the next step for the flow.
* The power breakdown (``make power-breakdown``) was not run on this layout, so the share of
  the tree in the new idle figure is not measured.
* In no cycle of the twelve bench runs is ``data_err_valid`` the only term of the chunk
  table's rows' enable. The proof covers the clock gates there, but the bench does not
  exercise a lone poison mark.
