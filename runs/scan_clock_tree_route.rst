Scan, clock tree and first route
================================

The first pass past placement ran on the placed database of RTL 4ed887d (the
third placement), stage by stage: ``make scan scan-flush``, then ``make cts``,
``make clock-tree-check``, ``make route`` and ``make final``. These stages are not
in CI yet.

Scan
----

.. code-block:: text

   32 chains: 13 of 1,169 flops and 19 of 1,168 (37,389 flops)
   chain 0: 66 clk_cfg flops, one DLLx1 lockup latch, 1,103 clk_core flops
   func after stitching and repair: setup +10.5 ps, hold +9.8 ps
   shift: setup +559.6 ps, lockup latch hold +85.2 ps
   flush: 96 bits checked at each scan_out, PASS

The flush was seen to fail on a copy of the netlist with the scan inputs of
position 500 of chains 3 and 4 swapped (34 errors on each). Stitching exposed a
fault of the floorplan's scan swap: five first synchroniser stages had been
swapped to scan flops, because the exclusion pattern lost its backslashes as a
Tcl list. The stitch stage turned them back; the pattern is fixed in commit
d6300f4.

Clock tree
----------

SLVT buffers from the south-west pin, clock wires priced on M5, a double-width
and double-spacing rule on the trunk, skew bounded at 40 ps. The first try hung
the macro clock pins (25 fF each) straight on leaf nets and missed: 398 ps of
insertion at SS and -73 ps of setup. Each macro now has its own buffer from the
parent of the nearest leaf.

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion (ps)
     - skew (ps)
   * - SS
     - 286.0 to 324.6
     - 38.6
   * - TT
     - 218.8 to 248.4
     - 29.6
   * - FF
     - 180.4 to 211.1
     - 30.7

All 37,354 clk_core sinks, the 28 macro clock pins among them, are within the
specification's 380 ps and 60 ps (placement parasitics, so an estimate until
routed extraction). clk_cfg and tck stay under 140 ps and 10 ps.

.. list-table:: Timing after the tree (worst slack, ps; TNS 0 in every case)
   :header-rows: 1

   * - point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - after the clock tree
     - +22.3
     - +21.8
     - +146.0
     - +5.9
   * - global route, after repair
     - +15.2
     - +27.8
     - +160.5
     - +9.8

Route
-----

Global routing on M1 to M7 finished with no edge short of tracks, but 31 edges
are one track over the reduced capacity at the join's register-file column and
along the SRAM columns. Detailed routing took 38 to 46 s with no antenna
violation, fill went into every row, and the GDS merged.

.. code-block:: text

   3,297 router DRC markers left:
     3,261 on the supply grid (V8 cut spacing and shorts, M8 step and spacing):
           the M8/M9 via arrays of the grid script meet the rail stacks' V8 cuts
     36 on M4 (18 shorts, 18 spacing): rd_out[0] of SRAM slices 1 to 9 in both
           banks sits 0.048 um above the macro below, since the slices abut

Both causes sit in the floorplan (the grid's via placement, and a gap or flip
between stacked slices). The 18 shorts stop parasitic extraction, so there is no
routed timing and no SPEF yet.

Not run: IR drop, shift and mbist timing, the DRC deck on the GDS, equivalence of
the stitched netlist, gate-level MBIST.

Grid fix and a trial on the SRAM stacks
---------------------------------------

The grid script now lets each M8/M9 array replace its net's own V8 stack cuts at
a crossing, and cuts a strap at a pad of its own net that it would only partly
cover (commit b8f34ee). Placement came out identical, and the route was rerun
from the tree:

.. list-table::
   :header-rows: 1

   * - run
     - router DRC markers
     - placed WNS at SS
     - after the tree (SS setup / FF hold)
   * - first route
     - 3,297
     - +10.4 ps
     - +22.3 / +5.9 ps
   * - grid fix
     - 36 (rd_out[0] of the abutting slices)
     - +10.4 ps
     - +16.0 / +6.5 ps
   * - grid fix and a 0.24 um gap between stacked slices (trial, not taken)
     - 0
     - -45.3 ps
     - +9.9 / +6.5 ps

The gap routes clean, and it closes from the tree on, but moving the columns
changes global placement and the placed slack falls below the trial step's
-36 ps (the misses are in the join, far from the columns). It is the next change
to make, together with the join's paths that it exposes.
