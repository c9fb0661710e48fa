Routed design and the first whole sign-off
==========================================

This run took the RTL of commit 1f7bd32 (T = 11) from synthesis to a routed GDS with the
flow of commit 880ad88, stage by stage in ``build/dws``, and then ran the whole sign-off
(``signoff run signoff/dws.toml -j 2``) on it. The flow repeats exactly at four threads: a
second build from the floorplan, after the outline was fixed in the settings, wrote a
``final.def`` with the same SHA-256.

Changes that made it route
--------------------------

* A 0.24-um gap between stacked buffer macros. ``rd_out[0]`` of every 128x64 slice lies
  0.048 um above the bottom edge, and with abutting slices the router could reach it only
  through the slice below. The first route left 36 M4 markers there (18 shorts); with the gap
  the detailed route ends with none.
* The clock tree now starts from the scan-stitched database, and the tree, global route and
  final repairs time func, shift and mbist together, each mode in a scene of its own at every
  loaded corner. The functional constraints hold ``scan_en`` at 0, so before this the shift
  paths had no hold repair: the stitched tree read -117 ps of shift hold at SS before repair.
* A last repair on the extracted routes (``flow/eco.tcl``) and a routing of the changed nets.
  After the detailed route, FF hold read -2.3 ps on a port path into the ingress skid register
  (``in_be[9]``, whose register is clocked 31 ps after the mean arrival); the repair added 791
  hold buffers, and the incremental route ended with 0 markers.

.. code-block:: text

   [INFO GRT-9010] 421 gcell edges exceed the adjusted capacity by 421 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (25.1, 57.0) (27.4, 59.3) um: 115% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.
   route gate passed

Routed timing
-------------

Extracted parasitics (the kit's one rule set), one corner a session, every mode. Worst slack
in ps from ``reports/routed_summary.txt``:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +17.6
     - +28.3
     - +120.9
     - +13.3
     - +171.7
     - +8.6
   * - shift
     - +652.3
     - +28.3
     - +673.5
     - +13.3
     - +680.4
     - +8.6
   * - mbist
     - +17.6
     - +28.3
     - +120.9
     - +13.3
     - +171.7
     - +8.6

Clock tree on the routed database with its SPEF (``make clock-tree-check``): clk_core
insertion 289.5 to 346.6 ps at SS with 57.1 ps of skew, 222.9 to 271.0 ps at TT (48.1 ps),
186.7 to 231.7 ps at FF (45.0 ps); clk_cfg and tck under 140 ps and 10 ps. All within the
specification's 380 ps and 60 ps, but the SS skew has only 3 ps in hand. At the tree stage,
on placement parasitics, the same check read 64.1 ps at SS, so the check is held to the
routed database.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first route (flow b8f34ee)
     - this run
   * - router DRC markers
     - 36
     - 0
   * - routed timing
     - not extractable (18 shorts)
     - met in every mode and corner
   * - placed WNS at SS (ideal clocks)
     - +10.4 ps
     - -45.3 ps (recovered by the tree's repair)
   * - instances without fill
     - 160,048 placed, before the tree
     - 172,086 (163,680 standard cells, 8,382 taps, 24 macros)
   * - hold buffers
     - 2,112 after the tree
     - 5,141 after the tree, 3,596 at global route, 791 at the last repair
   * - wire length, vias
     - 1,105,231 um, 1,643,225
     - 1,284,130 um, 1,813,427

Whole sign-off
--------------

``signoff run signoff/dws.toml -j 2 --out build/signoff/dws`` on this layout, at two jobs
beside other runs. After four hours the kernel stopped it for want of memory (its own
process held 11.7 GB, with a CI run and gate-level simulations beside it), before the
audit of the constraints had ended. The checks clocks, sdc, constrained, exceptions, goals
and record gave no result, and there is no verdict; every other check reported. The early
sign-off in CI passes sdc, constrained and exceptions on the placed design. Lines from its
report:

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, lvs, grid, rtl, bench, power,
         macros, coverage, parasitics, slack (63 of 63), corners (14 of 14), routing, mutants
   FAIL  crossings    13 of 14 items passed
         fail other/u_cfg_port.level_q*: u_cfg_port.we_q*, u_cfg_port.addr_q*, ... matches no crossing
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 10.44 % (at most 2.4), 73.1 mV at u_buffer._08667_ (145.449, 282.69)
         fail drop/VSS: 21.146 % (at most 2.4), 148 mV at u_buffer.gen_bank[0].gen_slice[7].u_sram.u_macro
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[16], ...
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=mbist: fails from seed2, seed3, ones: BENCH FAIL, after:
              [1] ERROR fab_dat with id 0x9c that has no pull waiting
   FAIL  drc          3 of 5 items passed
         fail rule/M5.W.3: 72 of 'M5 horizontal width may not be an even integer multiple ...'
         fail rule/M7.W.2: 75 of 'Max. horizontal width of M7 : 640nm' at (172.26, 108.91) ...

Diagnosis and what followed, by class:

* crossings: in shift the scan muxes cut the register port's data words into scan flops,
  so the shift entry named paths that do not cross. The entry now names only the
  synchronisers' inputs and the TAP's capture of the memory test status.
* electrical: six ``scan_in`` ports met the chain head's gate directly. The stitch stage now
  puts a BUFx2 beside every ``scan_in`` pin and keeps repair from removing it.
* drc: both rules are broken by the multi-cut via arrays of the macro power stacks. The
  arrays now keep to four cuts. The deck ran on 116 of the die's 580 windows.
* gatesim: from a random or all-ones start the testbench judged the fabric and completion
  outputs in the first cycles, before the core reset had passed its synchroniser. The RTL
  simulation starts every flop at 0 and hid it. The bench, not the design, is at fault.
* ir: the drop is worst over the buffer macro columns and grows with the distance from the
  bumps' strap points. The M9 straps (1.2 um every 10.8 um per net) and the 0.36 um M8
  straps spread a bump's current too little; this needs a new grid, which is the next
  change. Voltage maps by 25 um tile come from ``ir/VDD.voltage.csv`` and
  ``ir/VSS.voltage.csv``.

The power check passed (the peak run's activity on the final netlist), and the own checks of
this layout gave SLVT 6.99% of cells, idle 20.3% and quarter load 42.2% of full-load
standard-cell power (both over their limits, see the record "Clock gates and the frozen
RTL"), no macro enable in an idle cycle, and two outputs (``cpl_status``, ``fab_req_full``)
unknown after reset.

Not run again after the fixes: the whole sign-off. A whole run at this size should run alone
on the machine. The record "Clock gates and
the frozen RTL" gives the partial runs on the next layout.
