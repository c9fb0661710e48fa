First synthesis and the tracker count
=====================================

The whole RTL was synthesized at full size with ``TRACKERS_PER_HOME`` = 12, the
planned value, to count cells before the count sets the parameter. Synthesis ran on
the SS Liberty of the RVT, LVT and SLVT cells with registers kept one for one and
the RTL's own clock gates kept (``make synth``, RTL of commit fb822c2, four
threads, 55 s).

Count per unit
--------------

===================  =======  ===========  =======  =======
instance             flops    clock gates  logic    all
===================  =======  ===========  =======  =======
whole block          38,198   899          107,462  146,583
u_tracker            15,377   256          26,602   42,235
u_join               7,293    326          29,214   36,837
u_chunk_table        5,965    258          20,150   26,373
u_req_arb            1,441    17           8,425    9,883
u_buffer             2,353    23           6,937    9,333
u_slicer             1,972    4            6,047    8,023
u_egress             1,921    3            5,003    6,927
u_ingress            1,332    2            2,046    3,380
u_regs               292      8            948      1,248
other units          about 250  about 5    about 700  about 1,000
===================  =======  ===========  =======  =======

The block also holds the 24 macros. Cell area was 22,441 um2 without the macros
(30,272 um2 with them), against 15,700 um2 in the first floorplan's estimate. The
same RTL at a relaxed 1 ns clock gave 142,900 cells, so the size is in the RTL and
not in timing repair.

Decision
--------

The placed count follows the synthesized one closely (160,546 placed instances
with taps and repair buffers in the first placement). The aim is the nearest
value to 82,000 placed instances with ``TRACKERS_PER_HOME`` between 11 and 16.
The parameter moves little: the buffer holds 16 x (T + queue) = 256 lines for
every T, so a step trades 16 tracker entries for 16 queue slots and saves only
the compare and allocation logic. A second synthesis of the same RTL at T = 11
gave 143,184 cells (38,117 flops, 104,143 logic cells, tracker 39,656 cells
against 42,235), 2.3% fewer than at T = 12, and its placement held 166,692
instances (8,722 of them taps). We set ``TRACKERS_PER_HOME`` = 11, the value
nearest the size within the range, and neither pad nor cut function. T = 10 and
below would fall short of one line per cycle (the design review's finding on
entry lifetime). The gap to the planned size is stated in the plan and the
README.

What follows from it:

* The outline at 62% utilization grows from the first estimate of 160 x 240 um to
  about 193 x 289 um.
* The full sign-off run is known to fit about 110,000 synthesized cells on this
  machine. At this size it may not fit, so the logic of the join and the chunk
  table (3.4 to 3.9 logic cells per flop, mostly multi-port row writes and 256-way
  read multiplexers) is the first target for a leaner structure.

Workload at T = 10
------------------

The decision rests on the entry lifetime, so we ran the ``workload`` bench once at
T = 10 on the RTL. The bench cannot set the parameter, so the run used a copy of the
frozen RTL (commit 19569ad) in the build folder ``hB`` with ``TRACKERS_PER_HOME`` = 10 in
``dws_pkg`` and every other file unchanged, and a file list of its own: the copy, the two
macro models and the bench files of design.json at commit 594d88b, in the order that
``make sim-workload`` uses. The simulator ran it with ``+test=workload +period_ns=0.714``,
as sign-off does. The same command on the unchanged RTL gives the T = 11 column below.

.. code-block:: text

   [10184] workload: 7494 requests and 509 cycles with a beat waiting on in_ready in the window
   FIGURE lines_per_cycle 0.9367
   FIGURE trackers_per_home 10
   FIGURE round_trip_cycles 160.00
   [10243] 130 bursts completed, 8320 requests, 0 retries, 0 failed, 0 early dones
   BENCH PASS

==========================================  ============  ============
figure                                      T = 11        T = 10
==========================================  ============  ============
lines per cycle                             0.9929        0.9367
round trip (cycles)                         160.00        160.00
min(1, 16 x T / 160)                        1             1
throughput ratio (at least 0.99)            0.9929        0.9367, miss
requests in the 8,000-cycle window          7,943         7,494
cycles with a beat waiting on ``in_ready``  45            509
entry lifetime on home 0, least and mean    167, 171.6    167, 167.7
bench result                                BENCH PASS    BENCH PASS
==========================================  ============  ============

The formula gives 1 at both values, because it counts an entry for one round trip only.
An entry is held longer. It is allocated in S5, its request is on the pins at least four
cycles later (R0 to R2), and J2 frees it three cycles after the done is on the pins, in a
cycle in which S5 can take it again. An entry therefore carries at most one line in
R + 7 = 167 cycles. A monitor outside the bench read exactly that on home 0 as the least
lifetime at both values of T (at least 4 cycles from allocation to the request, always 3
from the done to the free). Sixteen homes of 10 entries then carry at most 160 / 167 =
0.958 lines per cycle, below the goal before any imbalance between homes. The wait for a
grant raised the mean lifetime to 167.7 cycles (0.954 lines per cycle), and the rest of
the loss, down to 0.9367, was not broken down further. At T = 11 the bound is
176 / 167 = 1.05, and the run meets the goal.

The bench passes at T = 10. It prints the figures and checks function only. The goal is
judged from the FIGURE lines, and the ratio above was computed from them by hand.
Sign-off's goals check was not run on the copy, and T = 10 was not synthesized. The
T = 11 figure of this simulator, 0.9929, is close to the 0.9925 of sign-off's bench on
commit 4ed887d (record "Bench runs on the RTL").

``make sim-workload`` did not run on the RTL at that commit. Its file list holds no model
of the LVT clock gate cell that ``dws_clock_gate`` instantiates, and elaboration stops
there. With the model but without design.json's time unit of 1 ns the bench fails its
reset checks from cycle 7. Both runs above add the PDK's clock gate model renamed to the
LVT cell, as the project's gate simulations build their cell library, with its timing
checks off, and the time unit of 1 ns. The target now does the same: it builds the cell models from the platform's in each
flavour and passes design.json's time unit, and ``make sim-latency`` passes with it.
