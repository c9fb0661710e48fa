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

Whole sign-off at three cores
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``dc8b427`` on the built layout of commit
``5601224`` (build folder as above, nothing rebuilt), sign-off 1.6d at ``-j 3``, from 15:36
on 2026-12-24, with no layout run beside it. Every check before the constraint audit passed:

.. code-block:: text

   PASS  lock 2/2, rebuilt 4/4, size 2/2, design 14/14, structure 7/7, grid 7/7, equiv 6/6
   PASS  lvs 7/7, bench 17/17, coverage 3/3, macros 11/11, rtl 7/7, power 5/5
   PASS  placement 4/4, crossings 14/14, gatesim 24/24, ir 2/2, electrical 19/19
   PASS  parasitics 3/3, slack 63/63, corners 14/14, routing 6/6, drc 3/3
   PASS  mutants      2 of 2 items passed, 10323 s
         note: not a full proof: 145 of 115237 compare points rest on 20000 random cycles
         note: the deck ran on 116 of the die's 580 windows; --seed draws others
         note: 65085 markers lie in 18 rules that stock blocks break too, and are not judged

The timing reports of this run give the figures of section Sign-off timing again: worst setup
+4.3 ps at SS (func and mbist modes) and hold +16.3 ps at FF, +27.7 ps at TT and +39.2 ps at
SS in every mode. Static IR drop read 1.69% on VDD and 1.66% on VSS. Against the layout of
commit ``d91862f`` the DRC windows hold 65,085 markers in place of 66,620; the new rule among
them is GATE.ACTIVE.S.4 with 3 markers, which the command counts among those that stock
blocks break.

The audit of the func mode started at 17:53, once the timing sessions of all three modes had
ended, and the shift and mbist modes wait for it. At 18:50 it had searched 1,248 of the
1,406 port bits of its first census, of two. The audit of the func mode of the layout of
commit ``d91862f`` took from 10:03 to 11:59 (section Whole sign-off, stopped in the constraint
audit, of the record "Leakage recovery on the extracted routes"), and earlier records give
the shift and mbist modes each from half to all of the func mode's time. The run would so have ended
at about 23:00, past the time that this session could wait for it, and it was stopped at
18:55 with no verdict; ``runs/signoff.csv`` got no row of it.

The three modes' audits wait one for another because, by the command's source, it hands its
timing sessions to as many workers as it has cores, and at ``-j 3`` the three timing sessions of the func mode
take all three while they wait for the func mode's audit. ``make signoff`` now runs the
command at ``-j 8`` (``SIGNOFF_JOBS``), and the project's checks beside it instead of after it.
``signoff run signoff/dws.toml -j 8 --only clocks,sdc,constrained,exceptions`` with its own
``--out`` then ran on the same build from 18:57. The command ran two timing sessions at a time
(its memory estimate held the others back), about 14 minutes each, and the nine ended at
20:13. The audits of the func and shift modes then started side by side, and the mbist
mode's waited for one of them. At 20:41 the func audit had searched 776 port bits of its
first census and the shift audit 807, about the pace of the func audit alone at three cores
(1,068 in its first 45 minutes). That run was stopped at the landing with no verdict. By these
times a whole run at ``-j 8`` should take about five to five and a half hours: about two
hours to the end of the timing sessions, as in the run at three cores, then the func and
shift audits together (about two hours) and the mbist audit after them. That is an estimate
from this session's runs, not a measured whole run.

The project's checks of ``make signoff`` ran as separate make targets on the same build
beside the command (18:14 to 18:53), with the figures of section Result above. All passed
but the throughput sweep, which fails above a round trip of 160 cycles as
``signoff/pending`` lists:

.. code-block:: text

   SS  clk_core  sinks  37370  insertion  289.3 ..  322.0 ps  skew  32.7 ps  pass
   SLVT share 3.15% against at most 25%: PASS
   idle           SS        3.924      3.094     9.4%     15%     100.0%  spef
   quarter        SS       14.381     25.970    34.5%     40%     100.0%  spef
   power_ratios: PASS
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset
   timing model SS, TT, FF: 5630 figures, 5630 pass, 0 fail
   throughput_sweep: R = 176: ratio 0.939, goal 0.99
   throughput_sweep: R = 200: ratio 0.947, goal 0.99
   throughput_sweep: R = 240: ratio 0.956, goal 0.99
   throughput_sweep: R = 320: ratio 0.967, goal 0.99
   throughput_sweep: FAIL
   gate_cascade: PASS
   gate_cascade_proof: PASS

The scan flush was not run again: its result of the same build was current, so make had
nothing to do.

Not done
--------

* The whole sign-off of this layout has no verdict: every check before the constraint audit
  passed in the run at three cores, which was stopped in the audit.
* Setup at SS keeps +4.3 ps on sign-off's extraction, against the plan's aim of +20 ps. A
  setup repair to a margin on the extracted routes is the next step for the flow.
* The power breakdown (``make power-breakdown``) was not run on this layout, so the share of
  the tree in the new idle figure is not measured.
* In no cycle of the twelve bench runs is ``data_err_valid`` the only term of the chunk
  table's rows' enable. The proof covers the clock gates there, but the bench does not
  exercise a lone poison mark.
