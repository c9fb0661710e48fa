First placement
===============

The netlist of commit fb822c2 (T = 12, 146,209 cells after the slicer change of
that commit) was placed by the flow's own stages: outline at 62% with height 1.5
times width (193.1 x 289.4 um), macros by query, pins from the committed lists,
M8 and M9 grid, taps, scan flops swapped in, then timing-driven global placement,
design repair and detailed placement (``make place placed-timing``).

Placement is legal (``check_placement`` clean, 64.5% utilization, final overflow
0.098). Setup at SS:

.. code-block:: text

   wns_ns -0.1697
   tns_ns -97.7038
   hold_wns_ns 0.0097
   clk_core period_min = 883.68 fmax = 1131.63

Paths
-----

=========  ==========================================================  ============
slack ns   path                                                        logic stages
=========  ==========================================================  ============
-0.170     u_join.adv_stream to u_join.adv_txn                          22
-0.142     u_egress.p0_id to u_chunk_table.j1_state                     17
-0.137     u_join completion to the per-stream head (745 endpoints)     22
-0.133     u_slicer.s2_data to u_buffer.s3_line (ECC check bits)        7
-0.125     u_chunk_table.rsp_free_entry to u_tracker.queue_full         22
-0.079     tracker S5 compare and allocate                              19
=========  ==========================================================  ============

Wire was under 10% of every internal path, so placement had nothing left to give
there: the cones are too deep in the RTL.

One flow fix came first. With ``scan_en`` and ``test_mode`` left free during
global placement, the placer chased 38,000 scan-enable paths and WNS was
-0.627 ns. Holding both at 0 for global placement and freeing them for repair
gave -0.200 ns on the same netlist.

Fix
---

The join's stream advance, the transaction pool search, the grant to the tracker,
the S4 push into the chunk table and the pull legality update were pipelined in
the RTL (see the second placement).
