Second placement
================

The RTL of commit c884980 (T = 11) was synthesized (140,151 cells, 37,293 flops,
1,144 clock gates) and placed with the same flow (``make synth place
placed-timing``). The outline at 62% is 190.5 x 285.1 um.

What changed in the RTL, from the first placement's paths:

* The join no longer reads two chained 256-way selects to advance a stream: each
  stream keeps its head's done flag, tag and status beside the head.
* The transaction pool searches in parts and keeps a registered spare ID.
* The arbiter's grant reaches the tracker from a register.
* The tracker's queue head sits in a fixed slot, so the S5 compare reads no
  multiplexer.
* The chunk table takes the S4 push and the PULLED write from registers one cycle
  later.
* The egress decides poison from a syndrome table on its own copy of the
  syndrome.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - first placement (fb822c2, T = 12)
     - -0.170
     - -97.7
     - 1,379
   * - second placement (c884980, T = 11)
     - -0.115
     - -4.23
     - about 150

Worst paths left:

.. code-block:: text

   -0.110  u_req_arb.above_granted  -> u_req_arb.fab_req_id   (R1 grant, then the payload select)
   -0.063  u_ingress.main_q (sop)   -> u_slicer.s1_front_any
   -0.037  u_egress.p0_pull_line    -> u_chunk_table.j1_met_pull

Trial: setup repair during placement
------------------------------------

A ``repair_timing -setup`` pass after design repair made the result far worse
(WNS -0.455 ns, TNS -330 ns). With the test inputs freed for repair, the repair
worked on test-mode paths that func never times, and rebuilt 245 cones of real
logic on the way. We dropped it: the remaining paths are fixed in the RTL.

Not run: clock tree, routing, the fast corner, and the shift and mbist modes.
