===============================
Emmonsite-DWS integration notes
===============================

Emmonsite-DWS is placed eight times on the I/O die, one copy per x16 root-port
stack, between the root complex on its west side and a mesh stop across a
channel on its east side. Each copy is one flat hard block (``dws``) in ASAP7,
190.512 um wide and 285.120 um tall. These notes give what the chip needs to
connect, clock, reset, test and power the block. Port behaviour is in the
Emmonsite-DWS interface specification, and the derivations are in the
Emmonsite-DWS block plan and specification.

The current layout is that of commit 6a5782d. It puts the 1,088 row-level clock
gates of the tracker, chunk table and join behind 20 gates of their own, so
that the clock tree below them stops when the block is idle, and its last
stages repair setup to a margin on the extracted routes (Emmonsite-DWS block
plan and specification, section Setup margin). Its whole sign-off passed
(record "Whole sign-off of the layout of commit 6a5782d"). The figures below
are of the current layout unless they name another. Release 1.0, commit a2cf690
on the layout of commit c95e021 (record "Release 1.0: release run of commit
a2cf690"), has none of the four repairs at the ports that the current RTL
holds. Figures that rest on the macros' typical-only or abstract views are
marked as estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 20 40

   * - Clock
     - Period
     - Pin (south edge)
     - Source
     - Notes
   * - ``clk_core``
     - 714 ps
     - x = 2.652 um
     - Die clock spine
     - Every unit and all 24 macros. The pin is the first on the south
       edge, at the southwest corner
   * - ``clk_cfg``
     - 2.5 ns
     - x = 5.148 um
     - Chip register clock
     - Asynchronous to ``clk_core``. Feeds only the register port handshake,
       and may stop while no access is in flight
   * - ``tck``
     - 10 ns
     - x = 105.180 um
     - Chip TAP chain
     - TAP only. ``tdo`` changes on the falling edge

The block contains its own synchronisers for every crossing between
``clk_cfg``, ``tck`` and ``clk_core``. The chip needs no crossing logic at these
ports.

Insertion delay and skew
------------------------

The chip's clock spine balances the eight splitters against each other with
the insertion delay below. The figures come from the project's clock tree
check (``make clock-tree-check``) on the routed and extracted layout. Each is
the late arrival of the rising edge from the clock pin, with no source latency
and with the 5% late derate. The sinks are every register clock pin and every
macro clock pin. ``clk_core`` has 37,370 sinks, 28 of them macro pins.
``clk_cfg`` has 68 and ``tck`` 75.

.. list-table:: Insertion delay over the sinks (ps), layout of commit 6a5782d
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Skew
   * - ``clk_core``
     - SS
     - 289.3
     - 322.0
     - 32.8
   * - ``clk_core``
     - TT
     - 220.6
     - 248.5
     - 27.9
   * - ``clk_core``
     - FF
     - 182.2
     - 209.0
     - 26.8
   * - ``clk_cfg``
     - SS
     - 100.6
     - 102.6
     - 2.0
   * - ``clk_cfg``
     - TT
     - 73.5
     - 75.9
     - 2.4
   * - ``clk_cfg``
     - FF
     - 58.7
     - 61.6
     - 2.9
   * - ``tck``
     - SS
     - 166.9
     - 178.1
     - 11.2
   * - ``tck``
     - TT
     - 128.4
     - 134.8
     - 6.3
   * - ``tck``
     - FF
     - 105.6
     - 113.0
     - 7.5

The specification's limits are 380 ps of insertion and 60 ps of skew.

Each macro clock pin is driven by a clock gate of its own, enabled by the
macro's chip enable or its read or write enable, and the tree balances these
gates like the other clock gates. No buffer sits at a macro clock pin. The BIST
comparator registers of each macro wrapper are clocked through a gate that is
open while the memory test runs and for one cycle after. The macro clock pins
take their load from the macros' typical-only views, so their arrivals are
estimates. At every corner the earliest and the latest ``clk_core`` sinks are
register clock pins.

In scan shift the tester drives all three clock pins at 10 ns from one edge.

Port timing budgets
===================

Each budget below is the time that the outside of the block may use, as a share
of the clock period. It counts from the mean arrival of the clock at the
block's registers, not from the clock pin. The chip timing must therefore place
the block's port registers at the block's clock pin plus its insertion delay
(section Clocks). Every port has its register beside its pin. Sign-off measures
a port register skew of 15.0 ps for ``clk_core`` at SS over its 2,034 port
registers, against its bar of 35.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 16 16 20

   * - Ports
     - Edge
     - Clock
     - Outside share
     - Outside time
     - Driver and load
   * - ``in_*``, ``cpl_*``
     - West
     - ``clk_core``
     - 40%
     - 286 ps
     - BUFx2, 5 fF
   * - ``fab_*``
     - East
     - ``clk_core``
     - 50%
     - 357 ps
     - BUFx2, 10 fF
   * - ``cfg_*``
     - South
     - ``clk_cfg``
     - 45%
     - 1,125 ps
     - BUFx2, 5 fF
   * - Test ports
     - South
     - Their clock
     - 45% of ``clk_cfg``
     - 1,125 ps
     - BUFx2, 5 fF

The figures hold at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold also
checked at the fast corner. On the current layout, the slack and corner checks
of its whole sign-off pass and read a worst setup slack of +26.0 ps at SS over
the three modes, and a worst hold slack of +16.3 ps at FF (+27.7 ps at TT and
+39.1 ps at SS), the same in every mode. The worst hold path at FF runs between
two address registers of the tracker, into a scan input. The chip should time
the block flat with its SPEF and report hold on the block's own paths, not only
at its ports: the block's hold margin was not measured in a chip's timing.

The timing models give each input a hold arc to its clock pin. Because the port
registers are clocked about one insertion delay after the clock pin, the
``clk_core`` inputs must hold their data for most of that delay after the edge
at the pin. The table gives the largest hold requirement of each group at the
smallest slews of the tables, as ``scripts/port_hold_arcs.py`` reads it from
the models of the current layout in ``views/``. ``tdi`` needs a positive hold
time at ``tck`` at every corner, and ``tms`` none.

.. list-table:: Largest hold requirement of an input at its clock pin (ps)
   :header-rows: 1
   :widths: 25 21 18 18 18

   * - Ports
     - Clock
     - SS
     - TT
     - FF
   * - ``in_*``
     - ``clk_core``
     - 203.6
     - 164.0
     - 147.1
   * - ``cpl_*``
     - ``clk_core``
     - 164.1
     - 133.9
     - 118.4
   * - ``fab_*``
     - ``clk_core``
     - 190.7
     - 155.7
     - 136.0
   * - ``cfg_*``
     - ``clk_cfg``
     - 7.0
     - 15.6
     - 18.0
   * - ``tdi``
     - ``tck``
     - 7.0
     - 22.1
     - 34.4
   * - ``tms``
     - ``tck``
     - -67.8
     - -29.0
     - -1.9

The reset pins have no budget. Each is bounded to one
``clk_core`` period into its synchroniser or, for ``trst_n``, the TAP's
asynchronous clear.

Register port
=============

The register port is a four-phase request/acknowledge handshake on ``clk_cfg``
with 16-bit byte addresses and 32-bit data. The host holds ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` while ``cfg_req`` is high and waits for
``cfg_ack`` to fall before the next request. Outside a reset, ``cfg_ack`` rises
at most 20 ns after ``cfg_req``. The register map is in the Emmonsite-DWS
interface specification, section Registers. At reset the block is enabled with
32 request credits and a retry limit of 8, so it runs without any register
write.

Root port and fabric
====================

The root port may see ``in_ready`` fall in the middle of a burst and must hold
the beat until it is taken. Completions come back per stream in burst order and
may interleave across streams. Two completion handshakes of one stream are at
least 3 cycles apart.

The mesh stop must meet these rules, which the block relies on:

* Each request is answered by retry, or by a pull and then done after the data.
* The data of a pull carry only the ID, so the fabric routes them to the home
  that pulled.
* Credits are returned one per cycle on ``fab_req_credit``, and CREDITS must not
  exceed the request queue space that the mesh stop offers (32 at reset).
* After a core reset every answer and credit for an older request must arrive
  within the 1,024-cycle quarantine.

A home that breaks these rules is counted in PROTOCOL_ERRORS, and its
transaction completes with status protocol error where the block can tell.

Resets
======

The three resets are active low, asynchronous at the pin and independent of
each other. They can be asserted and released in any order. ``rst_core_n`` and
``rst_cfg_n`` each pass a three-flop synchroniser in their own domain on both
edges, so the clock of that domain must run for the reset to take effect.
``trst_n`` clears the TAP directly. What each reset does alone is specified in
the Emmonsite-DWS interface specification, section Resets. In short:

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - Low for at least
     - Resets
     - Leaves running
   * - ``rst_core_n``
     - 2 ``clk_core`` cycles, and 12 at power-up
     - Every chunk, transaction, credit in use and counter, and the registers
       to their reset values. Then the quarantine
     - The register port's ``clk_cfg`` side and the TAP. A register access
       not yet performed waits and is performed after the reset. One
       performed in the drain is acknowledged with its result from before the
       reset, during the reset or after it
   * - ``rst_cfg_n``
     - 5 ``clk_cfg`` rising edges, and asserted at power-up
     - The ``clk_cfg`` side of the register port. ``cfg_ack`` is low from the
       fifth edge
     - The registers, counters and traffic. An access cut off by the reset may
       or may not have been performed, never twice, and the host repeats it
       if it matters
   * - ``trst_n``
     - Acts at once, with or without ``tck``
     - The TAP, to Test-Logic-Reset with IDCODE selected. A running BIST stops
     - The core and the register port

A core reset in traffic is allowed. From the second cycle of the drain to the
end of the reset, whatever the length of the request, the block holds
``in_ready``, ``fab_pull_ready`` and ``fab_rsp_ready`` low. It sends the data of
the pulls it has taken and drops the rest. A new request in the drain or the
reset extends the one reset. Open transactions get no completion, and the root
port must not wait for them.

After ``rst_core_n`` rises, the synchronised request falls three or four edges
later, and the reset ends 8 cycles after that. ``fab_pull_ready`` and
``fab_rsp_ready`` rise two cycles later, and the quarantine is the 1,024 cycles
from that first cycle with ``fab_pull_ready`` high, about 0.74 us in all from
the pin. ``in_ready`` rises in the cycle after the quarantine. In the quarantine
no request is sent. Every pull is answered with poison and zero data and mask,
every done and retry is dropped and counted in PROTOCOL_ERRORS, returned
credits are ignored, and STATUS.QUARANTINE is 1, two cycles behind the ports
like the other status fields. The fabric must deliver every answer and credit
for a request made before the reset within the quarantine, because after it an
old answer can meet a new chunk with the same ID.

After ``rst_cfg_n`` rises, the port waits 12 ``clk_cfg`` cycles before it takes
a request. A request raised earlier, even in the first cycle after the reset, is
held and completed normally.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Function
     - 0
     - 0
     - ``clk_core`` 714 ps, ``clk_cfg`` 2.5 ns and ``tck`` 10 ns, asynchronous
   * - Scan shift
     - 1
     - 0
     - All three at 10 ns from one tester edge
   * - Memory BIST
     - 0
     - 1
     - As in function. BIST runs at ``clk_core``

Each mode has its own constraints (see Hand-off views). Both inputs must be 0 in
function.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable and the clock gates' test enable
   * - ``test_mode``
     - 1 allows memory BIST. 0 in function and in scan shift
   * - ``scan_in[31:0]``
     - Chain inputs. Each enters through a port buffer and an AND with
       ``scan_en``
   * - ``scan_out[31:0]``
     - Chain outputs, each from an AND with ``scan_en``, so low whenever
       ``scan_en`` is 0

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are ordered by
placement, in four columns of eight bands of equal flop count, with a chain's
``clk_cfg`` flops ahead of its ``clk_core`` flops, so that a chain changes domain
at most once. The current layout has 37,405 scan flops on the 32 chains. Chains
0 to 28 hold 1,169 flops and chains 29 to 31 hold 1,168. All 66 ``clk_cfg``
flops on the chains fall in the region of chain 0, so one chain changes domain:

.. list-table:: Lockup latch of the current layout
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - ``clk_cfg`` flops
     - Latch
     - Elements
   * - 0
     - 66
     - ``scan_lockup_0`` at position 66
     - 1,170

The lockup latch is a DLLx1 clocked by the net of the last ``clk_cfg`` flop
before it, and is open while ``clk_cfg`` is low. The TAP flops and the first
flop of each synchroniser are not on the chains. The stitching step writes the
chain order file, with the chain, position, instance, clock and cell of every
element, as ``scan_chains.txt`` in the build folder. ``make views`` does not
copy it.

Shift runs at 100 MHz. The tester drives ``clk_core``, ``clk_cfg`` and ``tck``
from one edge, so the three are timed as one clock in shift and chains that pass
between them keep their checks. The scan flush simulation (``make scan-flush``)
passes on all 32 chains of the current layout, 37,406 elements with the
latch.

TAP and memory BIST
-------------------

The TAP is an IEEE 1149.1 controller on ``tck`` with ``trst_n``, a 4-bit
instruction register and no boundary scan register. It can sit in the chip's
TAP chain. Its instructions are IDCODE (0001, captures 0x1D550001), MBIST_CTRL
(1000), MBIST_STATUS (1001) and BYPASS (1111, and every other code). The data
registers are defined in the Emmonsite-DWS interface specification, section
TAP. Memory BIST runs March C- on all 24 macros:

#. Set ``test_mode`` to 1 and ``scan_en`` to 0, keep ``clk_core`` running, and
   bring the block to idle (CTRL.ENABLE 0 and STATUS.IDLE 1), because BIST
   overwrites every macro.
#. Reset the TAP and go to Run-Test/Idle.
#. Load MBIST_CTRL and shift a 1 through Update-DR. The rise of the start level
   starts one run.
#. Wait at least 1,300 ``clk_core`` cycles (a run takes 1,288 from the
   synchronised start) and then 4 ``tck`` cycles for done to cross into
   ``tck``.
#. Load MBIST_STATUS and shift 25 bits out of ``tdo``, least significant first.
#. Load MBIST_CTRL and shift a 0, or reset the TAP, to end BIST.

Bit 0 of MBIST_STATUS is done, and bit 1 + n is the fail bit of macro n, with
the macros numbered as in the Emmonsite-DWS interface specification, section
TAP (buffer macros 0 to 19, join register files 20 to 23).

.. list-table:: MBIST_STATUS as shifted out
   :header-rows: 1
   :widths: 22 18 60

   * - Outcome
     - Value
     - ``tdo`` in Shift-DR
   * - Pass
     - 0x0000001
     - 1, then 24 zeros
   * - Fault
     - bit 0 and a bit for each failing macro
     - 1, then a 1 at each failing macro's place
   * - Not done
     - 0x0000000
     - 25 zeros. Fail bits read 0 until done

The ``mbist_fault`` bench run plants stuck bits in buffer macros 11 and 13
(bank 1, slices 1 and 3) and in join register file 2 (macro 22), and expects
fail bits 0x402800, which MBIST_STATUS shows as 0x0805001. ``tdo`` is 0 outside
the shift states. The ``mbist`` and ``mbist_fault`` runs pass in sign-off's gate
simulation on the synthesized and the final netlist of the current layout (its
whole sign-off, 24 of 24 gate-level runs).

The macros carry functional traffic again once done is set or the run stops. A
core reset during a run starts the run again while the start level is 1, and
the restarted run takes 1,288 cycles from the end of the reset. A core reset
after a finished run leaves done set and starts no new run.

Power and bumps
===============

Supply pins
-----------

The block has one supply pair, VDD and VSS, with no power domains. Its supply
pins are the M9 straps, which run east to west across the core (x = 2.160 to
188.352 um). They are 2 um wide, and VDD and VSS alternate every 3 um with 1 um
between them. The 47 VDD straps are centred at y = 3.66 + 6k um (k = 0 to 46)
and the 46 VSS straps at y = 6.66 + 6k um (k = 0 to 45). M8 is filled with
upright straps, 0.48 um wide and 0.75 um apart. Signals inside the block use M1
to M7 and the grid uses M8 and M9, so the chip cannot route over the block.

Bumps
-----

The bumps sit on the chip's 50-um array above the block and are not drawn in
the block. The IR figure assumed a 4 x 6 array centred on the die, 12 VDD and
12 VSS bumps alternating in both directions, with VDD at the southwest bump:

.. list-table:: Bump pattern assumed by the IR analysis
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 20.256
     - x = 70.256
     - x = 120.256
     - x = 170.256
   * - 267.56
     - VSS
     - VDD
     - VSS
     - VDD
   * - 217.56
     - VDD
     - VSS
     - VDD
     - VSS
   * - 167.56
     - VSS
     - VDD
     - VSS
     - VDD
   * - 117.56
     - VDD
     - VSS
     - VDD
     - VSS
   * - 67.56
     - VSS
     - VDD
     - VSS
     - VDD
   * - 17.56
     - VDD
     - VSS
     - VDD
     - VSS

Each bump gives a source point every 5 um along each M9 strap of its net that
lies wholly under its 25-um footprint, 220 points on VDD and 240 on VSS.
``make bump-sources`` writes them from the routed DEF into the sign-off
configuration. The chip's bump placement must match this pattern, or the IR
figure below does not hold.

Power
-----

The power targets are judged at SS, the corner at which the specification
gives its targets, and the TT figures are printed beside them. On the current
layout both ratios meet their limits at SS.

.. list-table:: Power at each load, routed and extracted layout (estimates)
   :header-rows: 1
   :widths: 14 14 13 11 13 11 13 11

   * - Load
     - Bench run
     - Standard cells at SS (mW)
     - Share at SS
     - Standard cells at TT (mW)
     - Share at TT
     - Macros (mW)
     - Limit at SS
   * - Full load
     - ``workload``
     - 41.67
     - 100%
     - 50.05
     - 100%
     - 87.32
     - reference
   * - Quarter load
     - ``quarter``
     - 14.39
     - 34.5%
     - 16.02
     - 32.0%
     - 25.97
     - at most 40%
   * - Idle
     - ``idle``
     - 3.93
     - 9.4%
     - 2.99
     - 6.0%
     - 3.09
     - at most 15%

The shares are of standard-cell power, as the specification's targets are. They
come from the power ratio check (``make power-ratios``), which runs the timer at
SS and judges the limits there, then at TT without judging them. Both ratios
meet their limits. The check also lists the macros'
power from the kit's Liberty, which has a typical view only, so the macro
column is the same at both corners. A macro takes a clock edge only when it is
enabled, so the macro power follows the load. No macro is enabled in the 5,140
idle cycles of the idle macro check (``make idle-macro-check``).

The gates ahead of the row-level gates stop most of the clock tree below them
in an idle cycle. The power breakdown (``make power-breakdown``), which splits
a run's power over the tree's levels, was not run on the current layout. The
standard-cell figures take the macros' read data from their simulation models and the macros' pin loads from their
typical-only views, so they are estimates too.

The peak workload is the ``peak`` bench run (unaligned partial bursts at full
rate across all homes, with retries). Sign-off's power check on it gives 106.7 mW
in all, of which 67.9 mW in the macros. These figures are estimates.

Sign-off's static IR drop is 1.69% on VDD (11.8 mV) and 1.66% on VSS
(11.6 mV), from the bumps down to the cells, against the block's limit of 2.4%
at the peak power (3% per rail at 1.25 times it). These figures are estimates.
Because the drops of the levels add, the package and the die grid
above the bumps need their own share of the chip's budget on top of it.

Macro power
-----------

The SRAM and register-file macros have typical-only timing and power views.
Sign-off takes the macros' power from the kit's Liberty alone. That Liberty
charges 1.345 pJ on each clock edge of the 128x64 macro, about 3.9 mW for a
buffer macro clocked every cycle, against the specification's 1.4 mW for a
128x64 macro accessed every cycle (1.1 mW for a 64x64 register file). Sign-off's
peak power and IR drop therefore rest on more macro power than the
specification gives, and the IR target holds if sign-off's figure holds. The
macro power, the peak power and the IR drop are
estimates.

Hand-off views
==============

``make views`` writes every view into ``build/dws/views``. The Liberty models
come from the routed database with its SPEF, one corner a session, and the
abstract and the netlist with supply pins from the SS session. The constraints
of each mode are written from the routed database with its SPEF, one mode a
session. The GDS, netlist and SPEF are copied from their stages. Every text view
begins with a line that names its generator and the last commit that changed the
layout's inputs. A GDS has no room for such a line, so ``MANIFEST.txt`` names
the GDS's generator and gives the checksum of every view, and the GDS is written
without dates, so a rebuild gives the same stream (``dws.gds`` of the current
layout has SHA-256 ``4e614b4c2a8c...``). The abstract and the three
timing models are also committed in the ``views`` folder, and the sign-off
configuration holds them equal to a rebuild. Release 1.0's views are those of
commit a2cf690.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Content
     - File
   * - GDS
     - Full layout with the standard cells merged. The SRAM and register-file
       macros stay as empty cells, since the kit gives no layout for them
     - ``dws.gds``
   * - LEF
     - Abstract with the pins, and the layers in use blocked over the die
     - ``dws.lef``
   * - Liberty
     - Timing model of the block in the functional mode at SS, TT and FF.
       Each corner is written in a session with that corner alone, because
       with several loaded the fast model took the slow clock-to-output. The
       functional constraints are read without their ``set_driving_cell``
       lines, so that the chip's own drivers count once. Clocks are
       propagated on the extracted routes
     - ``dws_SS.lib``, ``dws_TT.lib``, ``dws_FF.lib``
   * - Netlist
     - Final Verilog netlist with scan, the clock tree and repair buffers, no
       fill or tap cells
     - ``dws.v``
   * - Netlist with supply pins
     - The final netlist with the VDD and VSS pins of the block and of every
       cell, fill and tap cells included
     - ``dws_pg.v``
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner. The kit
       has one set of extraction rules, so the three files are equal below
       their first two lines
     - ``dws_SS.spef``, ``dws_TT.spef``, ``dws_FF.spef``
   * - SDC
     - Constraints of the function, scan shift and memory BIST modes, one file
       a mode, written from the routed layout. Every port delay is a plain
       number, taken from the clock pin of the register whose arrival is
       nearest the mean of its clock
     - ``dws_func.sdc``, ``dws_shift.sdc``, ``dws_mbist.sdc``

The written constraints hold plain numbers and need no procedure in the chip's
timer. The source files in ``constraints/`` take the mean arrival from a
procedure of the sign-off command, so the chip should read the written files.
The arcs of the Liberty models that pass through a macro rest on the macros'
typical-only views and are estimates. The tool that runs each step is listed in
the notes "Tools" of the tools folder.

The timing model check (``make timing-model-check``) compares each corner's
model with the routed design's own setup, hold and clock-to-output at the port
budgets. On the current layout all 5,630 figures of each corner agree within
0.5 ps or 1%. The chip's timing should allow for three points:

* The clock-to-output arcs of the outputs are nominal. The chip's timer must
  apply the 5% cell derates to them.
* At the block's own budgets the routed slack of an output includes clock
  reconvergence credit, which no model can carry, so an output can look
  worse at the top than in the block's sign-off by that credit. It was up to
  19.5 ps at SS on release 1.0's layout and was not measured on the current
  one.
* The models' arcs of the reset ports include the latency of the capturing
  clock inside the block (the setup arc of ``rst_core_n`` for a rising edge
  is -153.3 ps at TT at the smallest slews).
  The block itself bounds these ports with a ``set_max_delay`` of 714 ps that
  ignores clock latency.

Pin order
=========

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Groups
     - Count
   * - West
     - ``in_`` on the north two thirds, ``cpl_`` on the south third
     - 677
   * - East
     - ``fab_`` control below the buffer columns, ``fab_dat_data`` and
       ``fab_dat_mask`` level with the buffer slice that holds each bit
     - 668
   * - South
     - Clocks and resets at the southwest corner, then ``cfg_`` and test
     - 159
   * - North
     - none
     - 0

Pins on the west and east edges are on M4 and pins on the south edge on M5.
In the routed DEF each signal pin is a rectangle 0.024 um wide along the edge
and 0.084 um deep, starting at the die edge. Within each segment below the pins are spread evenly
over the routing tracks (a 48-nm pitch from a 12-nm offset on both layers), in
the order of the committed pin list of that edge. The west and east lists run
from south to north, and the south list from west to east, starting with
``clk_core`` at the southwest corner.

The segments are:

* West: ``cpl_`` from 1 um above the core's south edge to 1 um below the line
  at one third of the core's height, and ``in_`` from 1 um above that line to
  1 um below the core's north edge. The core edges lie 2.16 um inside the die
  edges.
* East: control from 1 um above the core's south edge to 1 um below the buffer
  columns, and the data and mask bits of each of the ten buffer slices within
  that slice's height, 0.5 um in from each end.
* South: ``clk_core``, ``rst_core_n``, ``clk_cfg`` and ``rst_cfg_n`` between
  2 um and 7 um from the southwest corner, and the other pins from 10 um off
  the southwest corner to 10 um off the southeast corner.

The tables below are generated by ``scripts/pin_table.py`` from the committed
pin lists and these rules, with the frozen outline from the flow's settings and
the buffer macro's height from the kit's LEF. Given a DEF, the script compares
every computed position with its PINS section: on the placed and on the routed
DEF of the current layout all 1,504 signal pins agree exactly in layer and
position, and the floorplan check of ``make ci`` repeats the comparison on the
placed DEF. The supply pins are on M9.

.. include:: pin_order.rst
