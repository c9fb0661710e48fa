===============================
Emmonsite-DWS integration notes
===============================

Emmonsite-DWS is placed eight times on the I/O die, one copy per x16 root-port
stack, between the root complex on its west side and a mesh stop across a
channel on its east side. Each copy is one flat hard block (``dws``) in ASAP7.
These notes give what the chip needs to connect, clock, reset, test and power
the block. Port behaviour is in the Emmonsite-DWS interface specification, and
the derivations are in the Emmonsite-DWS block plan and specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Period
     - Source
     - Notes
   * - ``clk_core``
     - 714 ps
     - Die clock spine
     - Pin on the south edge within 5 um of the southwest corner. Insertion
       at most 380 ps and skew at most 60 ps inside the block
   * - ``clk_cfg``
     - 2.5 ns
     - Chip register clock, any source
     - Asynchronous to ``clk_core``. Feeds only the register port handshake
   * - ``tck``
     - 10 ns
     - Chip TAP chain
     - TAP only. ``tdo`` changes on the falling edge

The insertion limit lets the spine balance the eight splitters against each
other. The insertion of each corner is to be measured and will be delivered
with the timing models. In scan shift the tester drives every clock pin at
10 ns.

The block contains its own synchronisers for every crossing between
``clk_cfg``, ``tck`` and ``clk_core``. The chip needs no crossing logic at these
ports.

Resets and sequencing
=====================

The three resets are active low, asynchronous at the pin and independent of
each other. They can be asserted and released in any order.

* ``rst_core_n`` must be held low for at least 12 ``clk_core`` cycles at power-up,
  with the clock running. In operation, 2 cycles low are enough to start a core
  reset.
* ``rst_cfg_n`` must be asserted at power-up with ``clk_cfg`` running, for at
  least 5 ``clk_cfg`` cycles, so that ``cfg_ack`` is known.
* ``trst_n`` acts at once, with or without ``tck``.

After ``rst_core_n`` rises, ingress stays closed for the internal reset release
(8 cycles) and the quarantine (1,024 cycles), about 0.74 us in all. The fabric
must deliver every pull, response and credit for a request made before the
reset within the quarantine. A core reset alone in traffic is allowed. The
block lowers its pull and response ready, finishes the pulls it has taken, and
drops the rest. Open transactions get no completion, and the root port must not
wait for them.

A register access during a core reset waits and completes after it. A register
port reset alone does not disturb traffic, but an access cut off by it must be
repeated by the host if it matters.

Register port
=============

The register port is a four-phase request/acknowledge handshake on ``clk_cfg``
with 16-bit byte addresses and 32-bit data. The host holds ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` while ``cfg_req`` is high and waits for
``cfg_ack`` to fall before the next request. An access takes about 18 ns. The
register map is in the Emmonsite-DWS interface specification, section
Registers. At reset the block is enabled with 32 request credits and a retry
limit of 8, so it runs without any register write.

Root port and fabric
====================

The root port may see ``in_ready`` fall in the middle of a burst and must hold
the beat until it is taken. Completions come back per stream in burst order and
may interleave across streams.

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

TAP and memory BIST
===================

The TAP is an IEEE 1149.1 controller on ``tck`` with ``trst_n``, a 4-bit
instruction register and no boundary scan register. It can sit in the chip's
TAP chain. IDCODE is 0x1D550001. Memory BIST for the 24 macros is run through
it:

#. Set ``test_mode`` to 1, keep ``clk_core`` running, and bring the block to
   idle (CTRL.ENABLE 0 and STATUS.IDLE 1), because BIST overwrites every macro.
#. Reset the TAP and go to Run-Test/Idle.
#. Load MBIST_CTRL (1000) and shift a 1 through Update-DR.
#. Wait at least 1,300 ``clk_core`` cycles and 4 ``tck`` cycles.
#. Load MBIST_STATUS (1001) and shift 25 bits. The run passed when bit 0 (done)
   is 1 and bits [24:1] are 0. A set bit names the failing macro.
#. Load MBIST_CTRL and shift a 0, or reset the TAP, to end BIST.

The macros carry functional traffic again once done is set. ``test_mode`` must
be 0 in function.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable and the clock gates' test enable. 0 in function
   * - ``test_mode``
     - 1 in test. Also allows BIST
   * - ``scan_in[31:0]``
     - Chain inputs
   * - ``scan_out[31:0]``
     - Chain outputs

There are 32 chains of the ``clk_core`` and ``clk_cfg`` flops, ordered by
placement. A lockup latch sits where a ``clk_cfg`` segment joins a ``clk_core``
segment. The TAP flops and the first flop of each synchroniser are not on the
chains. The synthesis of commit 4ed887d has 37,469 flops, so a chain holds
about 1,170. The chains are not stitched yet, and the chain lengths and the
chain order file will come with the netlist. Shift runs at 100 MHz. The
tester drives ``clk_core``, ``clk_cfg`` and ``tck`` from one edge in shift, so
the three are timed as one clock in that mode and chains that pass between them
keep their checks.

Port timing budgets
===================

Each budget below is the time that the outside of the block may use, as a share
of the clock period. It counts from the mean arrival of the clock at the
block's registers, not from the clock pin. The chip timing must therefore place
the block's port registers at the block's clock pin plus its mean insertion
delay, which is delivered with the timing models. Every port has its register
beside its pin, and the port registers are clocked within a few tens of
picoseconds of the mean arrival.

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
     -
     - 1,125 ps
     - BUFx2, 5 fF

The figures hold at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold also
checked at the fast corner.

Pins and pin order
==================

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
     - ``fab_req_``, ``fab_dat_``, ``fab_pull_``, ``fab_rsp_``
     - 668
   * - South
     - Clocks, resets, ``cfg_`` and test
     - 159
   * - North
     - none
     - 0

Pins on the west and east edges are on M4 and pins on the south edge on M5. The
data and mask bits of ``fab_dat`` lie beside the buffer macro rows that hold
them. The pin order of each edge is delivered as a list with one port bit per
line, in the flow folder (``pins_west.txt``, ``pins_east.txt`` and
``pins_south.txt``). The west and east lists run from south to north, and the
south list from west to east, starting with ``clk_core`` at the southwest
corner. The positions on each edge are set by the placed design and will come
with the LEF.

Power and bumps
===============

The block has one supply pair, VDD and VSS, with no power domains. Its supply
pins are the M9 straps, which run east to west, 2 um wide, VDD and VSS
alternating every 3 um, with 1 um between them. M8 is filled with upright
straps, 0.48 um wide and 0.75 um apart. Signal routing inside the block uses M1
to M7, so the chip cannot route over the block on M8 or M9.

Bumps sit on the chip's 50-um array above the block, VDD and VSS alternating.
They are not drawn in the block. The block's IR analysis takes each bump as
source points on the M9 straps under its footprint, so the chip's bump
placement must match the one in the block's power grid script. The block's own
static IR limit is 3% per rail at 1.25 times the power of the peak workload,
from the bump down to the cells. Because the drops of the levels add, the
package and the die grid above the bumps need their own share on top of it.
The block's power at each load and its IR drop are to be measured.

Hand-off views
==============

``make views`` writes every view into ``build/dws/views`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Content
     - Written by
   * - GDS
     - Full layout, standard cells merged; the SRAM and register-file macros
       stay as empty cells, since the kit gives no layout for them
     - ``final.gds`` (GDS merge)
   * - LEF
     - Abstract with pins and the layers in use blocked over the die
     - ``dws.lef``
   * - Liberty
     - Timing model of the block, one file for each of SS, TT and FF, each
       written in a session with that corner alone and without port drivers
     - ``dws_SS.lib``, ``dws_TT.lib``, ``dws_FF.lib``
   * - Netlist
     - Final Verilog netlist with scan, the clock tree and repair buffers, no
       fill or tap cells
     - ``final.v``
   * - SPEF
     - Extracted parasitics of the routed block (one rule set serves every
       corner)
     - ``final.spef``
   * - SDC
     - Constraints by mode (function, scan shift, memory BIST)
     - the files of ``constraints/``

The timing models and the SPEF rest on the macros' typical-only views, so the
paths through a macro are estimates. The tool that runs each step is listed in
the tools folder's README.
