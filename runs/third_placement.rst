Third placement
===============

The RTL of commit 4ed887d (T = 11, 140,935 cells, 37,469 flops) was synthesized
and placed with the flow of commit 052218d (``make synth place placed-timing``).
Two things changed since the second placement.

* RTL: the request path gained the R2 stage (R1 registers the one-hot grant,
  R2 reads the entry's address, line and full flag), and the chunk table applies
  a pull at J2 from the raw row state instead of waiting for the 256-row read.
  Alone, these moved the arbiter's paths from -115 to -54 ps, but the placement
  moved other cones by up to 150 ps from run to run, and WNS stayed near
  -130 ps.
* Flow: setup repair now runs after design repair, while ``scan_en`` and
  ``test_mode`` still hold their functional values. The trial in the second
  placement had run it with the test inputs free, where it chased test-mode paths.

Result
------

.. code-block:: text

   [INFO RSZ-0094] Found 102 endpoints with setup violations.
   [INFO RSZ-0059] Removed 1288 buffers.
   [INFO RSZ-0040] Inserted 1025 buffers.
   [INFO RSZ-0051] Resized 2900 instances: 207 up, 0 up match, 241 down, 2452 VT
   wns_ns 0.0019
   tns_ns 0.0000
   hold_wns_ns 0.0098

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - SLVT share
     - utilization
   * - 4ed887d without setup repair (build of the RTL alone)
     - -0.132
     - -3.17
     - 9.2%
     - 64%
   * - 4ed887d with setup repair
     - +0.002
     - 0
     - 8.7%
     - 64%

The worst paths left are the join's stream advance into the completion port
(+1.9 to +7 ps) and the arbiter's rotation state (+6 ps). Die 190.5 x 285.1 um,
160,048 placed instances (of them 8,362 taps and 24 macros), final overflow
0.099.

Not run: clock tree, routing, the fast corner, and the shift and mbist modes.
Slack here has ideal clocks and placement parasitics, so the tree and the
routed wires will take some of it back.
