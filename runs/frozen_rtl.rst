Clock gates and the frozen RTL
==============================

The own checks of the first routed layout (record "Routed design and the first whole
sign-off") missed two targets. Idle standard-cell power was 20.3% of full load and
quarter load 42.2%, against 15% and 40%, and two outputs stayed unknown after reset.
This record covers the RTL change that followed, which is the frozen RTL (commit
``19569ad``), and the layouts built from it.

Cause and fix
-------------

In the idle run the clock took almost all of the 11.2 mW: 7.3 mW in the tree above the
clock gates, and 3.1 mW in 1,796 clk_core flops that were behind no gate at all, mostly
control state that is written every cycle (tracker entry states and counts, arbiter
candidates and rotations, the join's ID pool, free vector and stream flags). These groups
now sit behind gates that open on the events that change them and while the local reset
is high, so 372 flops still run free. No gate is driven from the S5 compare or from the
pool's ID search, the two tightest paths. ``cpl_status`` and ``fab_req_full`` came from
payload registers without a reset, and both are now reset to 0.

.. code-block:: text

   run         standard mW   macro mW    ratio   limit  annotated  parasitics
   workload         53.397    108.770   100.0%       -     100.0%  spef
   idle              7.748    108.584    14.5%     15%     100.0%  spef
   quarter          20.048    108.797    37.5%     40%     100.0%  spef
   power_ratios: PASS

These figures are from ``make power-ratios`` on the routed layout of the frozen RTL with the
flow of commit ``74be9af`` (build folder ``f2``). The macro column is the macros' abstract
typical view and is not part of the ratio. The idle margin is small (0.2 mW), and most of
what is left is the tree above the gates.

Layouts of the frozen RTL
-------------------------

Two layouts were built, in folders of their own, both to a merged GDS. The second also has
the macro power stacks at four cuts (commit ``d7a45cb``), which the sign-off DRC asked for.

.. list-table:: Worst slack over func, shift and mbist, extracted, one corner a session (ps)
   :header-rows: 1

   * - layout
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - first routed layout, before the change
     - +17.6
     - +28.3
     - +120.9
     - +13.3
     - +171.7
     - +8.6
   * - frozen RTL, flow 74be9af
     - +21.8
     - +19.5
     - +116.7
     - +11.7
     - +171.5
     - +6.9
   * - frozen RTL, flow d7a45cb
     - +7.8
     - +20.9
     - +116.8
     - +10.9
     - +166.7
     - +6.2

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - before the change
     - flow 74be9af
     - flow d7a45cb
   * - clock gates, cells after synthesis
     - 1,145, 140,935
     - 1,202, 140,105
     - 1,202, 140,105
   * - idle, quarter load
     - 20.3%, 42.2% (fail)
     - 14.5%, 37.5% (pass)
     - 14.7%, 37.7% (pass; 7.70, 19.78 and 52.45 mW)
   * - four-state outputs after reset
     - 2 of 12 unknown (fail)
     - 12 of 12 known (pass)
     - 12 of 12 known (pass)
   * - no macro enable when idle
     - pass
     - pass, 5,140 cycles
     - pass, 5,140 cycles
   * - SLVT share
     - 6.99%
     - 7.07%
     - 8.84%
   * - clk_core skew at SS
     - 57.1 ps
     - 60.9 ps (fail)
     - 61.3 ps (fail)
   * - scan flush, equivalence of the routed netlist
     - pass, proved
     - pass, proved
     - pass, proved

The layout of flow ``d7a45cb`` has 171,980 instances without fill (163,574 standard cells,
8,382 taps, 24 macros), 10,429 hold buffers in all, 1,250,484 um of signal wire and 0 router
markers; 399 global-route edges end one track over the reduced capacity, each with free
tracks.

Clock skew
----------

The skew at SS rose past the limit as the new gates moved 1,424 flops behind gates. The
latest sinks are the buffer macros' clock pins and the wrapper registers of slices 6 to 9,
at the corner farthest from the clock pin. Two changes were tried on the tree stage of the
``f2`` layout and dropped: a skew bound of 25 ps for the tree builder (against 40) raised the
insertion to 375 ps, and driving the macro buffers one tree level higher read 93 ps of skew
after the tree. The miss stands in ``signoff/pending``.

Partial sign-off
----------------

The whole sign-off was not run again on these layouts. On the layout of flow ``d7a45cb``
these checks were run, with a copy of the configuration that names its build folder:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 116 of the die's 580 windows; --seed draws others
         note: 60355 markers lie in 16 rules that stock blocks break too, and are not judged

The crossings entry for shift now matches, and with four cuts a stack the macro power
stacks no longer break M5.W.3 or M7.W.2 in the windows drawn. A run of power and ir on the
same layout:

.. code-block:: text

   PASS  power        5 of 5 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 11.052 % (at most 2.4), 77.4 mV at clkbuf_leaf_12_clk_core (176.418, 105.03)
         fail drop/VSS: 27.93 % (at most 2.4), 196 mV at u_buffer.gen_bank[0].gen_slice[9].u_sram.u_macro
   figures: power_mw=183.67

The fewer cuts raised the drop over the macros (VSS 21.1% before), so the grid change
that the IR drop needs must also give the macro stacks more cuts within the width rules.
The rest of the layout checks on the same layout:

.. code-block:: text

   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The scan inputs now have their buffers, but a repair after placement took the port buffer
of ``trst_n`` out; it stands in ``signoff/pending``. Not run on this layout: gatesim,
timing (slack, corners), lvs, equiv and rtl (the flow's own equivalence proof passed),
clocks (still running when this record was written), and the function checks beyond CI's.
