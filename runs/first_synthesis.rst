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
