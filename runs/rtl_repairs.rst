RTL repairs at the ports and the hold margin in the flow
========================================================

Four faults of the released RTL were seen at the ports with legal input. We mended
them, added a testbench check for each, moved the hold margin of the plan (section Hold
margin) into the flow itself, and laid the block out again from the repaired RTL. The
hold ECO of release 1.1 is not needed on this layout and left the build. The same
layout was also the first to have its power ratios judged at SS and its throughput
measured at several home round trips.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Mend
     - Test that failed before and passes after
   * - A core reset request shorter than 7 cycles raised the readies again in
       drain cycles 4 to 8, and a pull or beat taken then was lost
     - ``dws_reset_ctrl`` quiesced on the request and its copy seven stages
       later only
     - The quiesce holds while any stage of the delay line holds the request,
       and a new request in the drain or the reset phase extends one reset
     - ``reset``: requests of 2 to 6 cycles, a second request in the drain and
       one in the reset phase
   * - The quarantine ended three cycles early for pulls, and ``in_ready`` rose
       a cycle early
     - The 1,024 cycles were counted from the fall of the internal reset, two
       cycles before ``fab_pull_ready`` rises
     - The count starts where the ready registers first load a 1, and pull
       answers, dropped responses, credits, request issue and STATUS use a copy
       aligned to the port registers
     - every run, from power-up: ``in_ready`` low through the 1,024th cycle of
       ``fab_pull_ready`` high; ``reset``: pulls in the last three cycles
   * - Completions of one stream left back to back after ``cpl_ready`` was low
     - The port and skid registers could both hold completions of one stream
     - The stream select also passes over a stream whose completion is in the
       port or skid register or was taken in the previous cycle
     - every run: a checker of 3 cycles between handshakes of one stream;
       ``conflict``: three completions of stream 7 behind a stall of 200 cycles
   * - A core reset after a whole BIST run started BIST again, and the first
       lines after the quarantine carried the March background
     - ``dws_mbist`` returned to IDLE on any core reset
     - Only a run under way when the reset came starts again
     - ``mbist``: a core reset after done, with the start level and
       ``test_mode`` left at 1

On the RTL of commit 022cf5a every run of the bench fails (the quarantine check fails
at power-up), and the new checks give, among others::

    core reset: in_ready 1 fab_pull_ready 1 fab_rsp_ready 1 7 cycles after the pin fell in cycle 5567
    stream 7: completion tag 0x4e taken 1 cycles after the previous one of its stream
    MBIST: status 0x0000000 in the quarantine of a core reset after a whole run, expected 0x0000001

On the repaired RTL sign-off's function checks (``--only lock,design,bench,mutants,coverage``)
pass: twelve runs in 30.2 s, coverage 99.84% of lines and 99.80% of branches, mutants 29 of
30 and 20 of 20. The survivor was ``u_join.out_stream[2]`` stuck at 0 in the new stream
compare of the select, which frees stream 20 while its own completion waits at the port.
A case in the conflict run that stalls every stream's completions in turn now catches it
(``stream 20: completion tag 0x8c taken 1 cycles after the previous one of its stream``),
and the function checks give 30 of 30 and 20 of 20 with the bench at 31.1 s (record
"Bench runs on the RTL", section Completion spacing behind a stalled port). The workload run's throughput ratio is
0.9901 on the repaired RTL against 0.9925 before, with the same bench.

Hold margin in the flow
-----------------------

The flow now repairs hold to 18 ps after the tree, on the global routes and on the
extracted routes, with the kit's delay cells (``HB*xp67`` in RVT) freed for the hold
repair alone, and a hold cell may not take the setup slack on the extracted routes under
15 ps. The global-route and extracted-route stages had not set the placement's cell
restrictions, so their repairs could use any cell; they now set them.

We first tried the change on the RTL of commit 022cf5a, from release 1.0's placement,
and then built the repaired RTL from synthesis at four threads (``final.def`` SHA-256
``0d94ad0e757d6593...``, ``final.v`` ``736e7a49d999...``, ``dws.gds``
``88dac3d82319...``). ``make ci`` on a clean checkout of commit 9ba00c5 rebuilt the same
``final.def`` and passed 9 of 9 steps in 25 minutes.

.. list-table:: The flow's routed timing (ps; hold at FF, TT and SS, the same in every mode)
   :header-rows: 1

   * - Layout
     - setup SS
     - hold FF
     - hold TT
     - hold SS
     - hold cells inserted
     - utilization
     - global route edges over
   * - release 1.0 (commit c95e021, margin 6 and 2 ps)
     - +19.0
     - +9.4
     - +16.7
     - +25.9
     - 10,965
     - 66%
     - 504
   * - RTL of 022cf5a, margin 18 ps (trial)
     - +16.9
     - +18.0
     - +29.8
     - +38.5
     - 21,304
     - 67.6%
     - 498
   * - repaired RTL, commit b596aa9
     - +15.3
     - +16.6
     - +27.7
     - +43.1
     - 21,012
     - 67.7%
     - 294

The router left no marker on either new layout (137 in the first pass of the extracted-route
stage, 0 after five). The worst hold path of the flow at FF runs from ``in_valid`` into
``u_ingress.main_valid``, where the setup margin of 15 ps kept the repair at 16.6 ps.

Sign-off's extraction
---------------------

``signoff run signoff/dws.toml --only slack,corners`` on the layout of commit b596aa9:

.. list-table:: Worst slack on sign-off's extraction (ps)
   :header-rows: 1

   * - Mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +22.7
     - +116.8
     - +162.0
     - +42.3
     - +27.1
     - +16.0
   * - shift
     - +642.4
     - +668.2
     - +682.0
     - +42.3
     - +27.1
     - +16.0
   * - mbist
     - +22.7
     - +116.8
     - +162.0
     - +42.3
     - +27.1
     - +16.0

The slack check passed 63 of 63 items and the corner check 14 of 14::

    PASS  slack        63 of 63 items passed, 4642 s
            note: paths that touch fakeram7_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 4646 s
    figures: period_ns=0.714 setup_slack_ns=0.022749 hold_slack_ns=0.015959

``--only electrical,parasitics,rebuilt`` passed too, with the committed views equal to a
rebuild::

    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  electrical   19 of 19 items passed, 3924 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 3938 s

Both goals of ``signoff/dws.toml`` hold: setup +22.7 ps against +20 and hold +16.0 ps
against +12 (release 1.0: +29.8 and +5.5). The worst hold path at FF runs from
``u_buffer.s3_line[639]`` through a delay cell into ``wd_in[63]`` of a buffer SRAM, whose
view is typical only, so the figure is an estimate. Sign-off reads setup 7.4 ps better
than the flow at SS and hold at FF 0.6 ps worse.

Project checks
--------------

On the same layout (``make clock-tree-check scan-flush slvt-share idle-macro-check x-check
timing-model-check``, all pass; ``make equiv equiv-final`` proves the synthesized and the
routed netlist equal to the RTL with ``scan_en`` at 0):

* clock tree: skew 35.8 ps at SS, 32.2 at TT, 31.0 at FF; ``clk_core`` insertion 278.2 to
  314.1 ps at SS
* scan flush: 32 chains
* SLVT share 8.62% of standard cells
* no macro enabled in 5,140 idle cycles, and 12 of 12 control outputs known after reset
* timing models: 5,630 of 5,630 figures a corner

Power at SS
-----------

The requirements give every target at the slow corner, and the power ratios were read at
TT until now. ``make power-ratios`` now judges them at SS and prints TT beside them.

.. list-table:: Standard-cell power (mW) and ratios to full load
   :header-rows: 1

   * - Layout
     - corner
     - full
     - quarter
     - idle
   * - release 1.0 (commit c95e021)
     - SS
     - 43.44
     - 17.48 (40.2%)
     - 7.80 (18.0%)
   * - release 1.0 (commit c95e021)
     - TT
     - 51.70
     - 19.25 (37.2%)
     - 7.20 (13.9%)
   * - commit b596aa9
     - SS
     - 44.06
     - 17.65 (40.1%)
     - 7.73 (17.6%)
   * - commit b596aa9
     - TT
     - 52.22
     - 19.26 (36.9%)
     - 6.92 (13.2%)

Both limits (15% idle, 40% at quarter load) are missed at SS and met at TT. At SS the
full-load power is lower than at TT, because the slow cells switch less charge, while
leakage at 100 C is several times that at TT. The breakdown of the idle run at SS
(``make power-breakdown``) shows where the idle power goes:

.. list-table:: Idle run at SS on the layout of commit b596aa9 (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - clock tree from the root to the gates (SLVT)
     - 393
     - 1.845
     - 2.600
     - 0.055
     - 4.500
     - 58.2%
   * - clock gates (ICGx4, LVT)
     - 1,251
     - 0.708
     - 0.017
     - 0.057
     - 0.782
     - 10.1%
   * - clock buffers behind closed gates
     - 1,531
     - 0.011
     - 0.004
     - 0.539
     - 0.554
     - 7.2%
   * - registers without a gate
     - 377
     - 0.397
     - 0.000
     - 0.006
     - 0.403
     - 5.2%
   * - registers behind gates
     - 37,108
     - 0.063
     - 0.000
     - 0.166
     - 0.230
     - 3.0%
   * - logic
     - 134,700
     - 0.000
     - 0.000
     - 1.246
     - 1.246
     - 16.1%

Release 1.0's layout gave 4.82 mW (62%) in 409 buffers of the tree and 1.85 mW of leakage.

The free-running tree between the clock root and the clock gates is the main part, and
it runs at full load too, so only a smaller tree or gating closer to the root lowers the
ratio by much. Vt choice alone cannot: the whole leakage of the idle run is 2.1 mW, and the idle
power would have to fall by about 1.3 mW to reach 15%. The misses stand in
``signoff/pending``.

Throughput
----------

The requirement gives the throughput as min(1, 16 x T / R) lines per cycle. ``make
throughput-sweep`` runs the workload run in the simulator with the homes pulling R / 2
cycles after each request and sending done R cycles after it, credits returned after 4
cycles, and lines counted over 8,000 cycles after 2,000 cycles of warm-up:

.. list-table::
   :header-rows: 1

   * - R (cycles)
     - lines per cycle
     - min(1, 16 x 11 / R)
     - ratio
     - 16 x 11 / (R + 7)
   * - 160
     - 0.9946
     - 1.0000
     - 0.995
     - 1.054
   * - 176
     - 0.9393
     - 1.0000
     - 0.939
     - 0.962
   * - 200
     - 0.8337
     - 0.8800
     - 0.947
     - 0.850
   * - 240
     - 0.7013
     - 0.7333
     - 0.956
     - 0.713
   * - 320
     - 0.5317
     - 0.5500
     - 0.967
     - 0.538

The goal of 0.99 is met at 160 cycles only. A tracker entry is held from the request on
the pins to the done on the pins and then for about 7 cycles more before its home can
issue the next request from it (plan, section Entry lifetime and T), so 16 T / (R + 7)
bounds the block. The runs reach 97.7 to 98.8% of that bound, and the rest has not been
traced. The figures are the same on the RTL of commit 022cf5a. The miss stands in
``signoff/pending``.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on this layout as built (``final.def``
``0d94ad0e...``, checkout of commit ``5fead89``) from 01:13 on 2026-12-24, at ``-j 3``, with
layout trials and a CI run beside it. Every check up to the constraint audit passed::

    PASS  lock 2/2, rebuilt 4/4, size 2/2, design 14/14, structure 7/7, grid 7/7
    PASS  placement 4/4, equiv 6/6, bench 17/17, lvs 7/7, coverage 3/3
    PASS  rtl 7/7
            note: not a full proof: 149 of 115238 compare points rest on 20000 random
                  cycles (u_buffer.s3_line[154], u_buffer.s3_line[155], ... and 146 more)
    PASS  power 5/5, crossings 14/14, macros 11/11, ir 2/2, gatesim 24/24
    PASS  parasitics 3/3, electrical 19/19, slack 63/63, corners 14/14, routing 6/6
    PASS  drc 3/3
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 66622 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants 2/2

Static IR drop was 1.56% on VDD and 1.67% on VSS at 109.5 mW in all, and the worst slack
+22.7 ps setup at SS and +16.0 ps hold at FF, as in the separate runs above. The
constraint audit behind the clocks, sdc, constrained and exceptions checks runs one mode
after another. The func mode took from 03:07 to 05:09 (72 minutes in the whole run of the
record "The second power grid and the whole sign-off of the frozen RTL"), and the shift
mode, begun at 05:09, had not ended when the run was stopped at 06:32. So the run gave
no verdict, its goals were not compared and ``runs/signoff.csv`` got no row of it. The
audit passed in every mode on release 1.0's layout, with the same constraints, and
sign-off's early run on the placed design passes sdc, constrained and exceptions in CI.

The project's checks of ``make signoff`` ran on the same build beside it (04:13 to 04:55):
the clock tree, scan flush, SLVT share (8.62%), idle macro enables, four-state and timing
model checks pass; the power ratios (17.6% and 40.1% at SS) and the throughput sweep fail
as listed in ``signoff/pending``. This time the full-load run gave 44.05 mW of standard
cells and 87.32 mW of macros at SS, against 44.06 and 86.65 mW in the section Power at SS
above; the difference in the macros has not been traced. The layout that followed this
one is in the record "Leakage recovery on the extracted routes".
