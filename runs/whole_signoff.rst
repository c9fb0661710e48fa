Whole sign-off of the layout of commit 6a5782d
==============================================

The layout of commit ``6a5782d`` holds the four repairs at the ports (record "RTL repairs
at the ports and the hold margin in the flow"). This record gives its whole sign-off: every
check of the sign-off command, with the constraint audit, coverage and mutants, and the
project's checks beside it.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` at commit ``b1c5c77``, whose flow, constraints and
views are those of commit ``6a5782d``, on 2026-12-26 from 00:12 to 03:25 (3 hours 13
minutes), sign-off 1.6d at eight cores (``SIGNOFF_JOBS`` = 8), with no ``--only``. The build
folder held the layout built at four threads on 2026-12-25 from the same scripts, whose
``final.def`` (SHA-256 ``c33670df...``) ``make ci`` on a clean clone of commit ``40b0db9``
had rebuilt byte for byte; make found every stage up to date and wrote again only the views
that it copies. The run's inputs, as its report lists them: ``final.def`` ``c33670df...``,
``final.gds`` ``4e614b4c...``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 124 s
   PASS  bench        17 of 17 items passed, 129 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 600 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  rtl          7 of 7 items passed, 1566 s
   PASS  crossings    14 of 14 items passed, 1642 s
   PASS  power        5 of 5 items passed, 2324 s
   PASS  ir           2 of 2 items passed, 2812 s
   PASS  parasitics   3 of 3 items passed, 2855 s
   PASS  electrical   19 of 19 items passed, 2856 s
   PASS  macros       11 of 11 items passed, 2859 s
   PASS  slack        63 of 63 items passed, 2874 s
   PASS  corners      14 of 14 items passed, 2875 s
   PASS  routing      6 of 6 items passed, 7882 s
   PASS  exceptions   3 of 3 items passed, 11106 s
   PASS  constrained  26 of 26 items passed, 11108 s
   PASS  clocks       33 of 33 items passed, 11108 s
   PASS  sdc          34 of 34 items passed, 11111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dws: 29 passed; not applicable: frozen, antenna, levels, faults, record

The audits of the shift and mbist modes ran side by side, from about 01:00 to 02:00, and
that of the func mode after them, from 02:01 to about 03:17; the detailed checks of the
routing ran beside them and ended at 02:24. Memory in use read 17 to 22 GB of 47 each time
it was looked at.

Figures
-------

.. code-block:: text

   goals:  setup_slack_ns 0.026012 (at least 0.02)   hold_slack_ns 0.016325 (at least 0.012)
           throughput_ratio 0.9901 (at least 0.99)   request latency 9 (at most 10)
           data latency 6 (at most 8)                die area 54319 um2
   slack:  setup +26.0 ps at SS (func, mbist), +120.6 TT, +161.7 FF; shift +632.7 ps at SS
           hold +16.3 ps at FF, +27.7 TT, +39.1 SS, in every mode
   clocks: port register skew clk_core 15.0 ps at SS (at most 35.7), 0 of 2034 over;
           clock slew 32.45 ps at TT (at most 60)
   power:  106.67 mW in the peak workload, 67.92 mW of it in the macros (estimate)
   ir:     VDD 1.69% (11.8 mV), VSS 1.66% (11.6 mV), at most 2.4% (estimate)
   audit:  clocks 33 of 33, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3
           (16 exceptions, each with its reason; 412 endpoints excepted of 235,837 timed)
   coverage: lines 99.84% (1235 of 1237), branches 99.80% (505 of 506)
   mutants:  30 of 30 (2 proved equivalent), control 20 of 20 (1 proved equivalent)
   rtl:    37365 of 37510 registers' next states proved; 0 differences in 64 random runs
           of 20000 cycles
   drc:    258 rules run on 116 of 580 windows; 65126 markers in 18 rules that stock
           blocks break too, not judged
   lvs:    0 shorts, 0 of 176678 nets open

The worst setup path at SS runs from ``u_mbist.broadcast_q[1][12]`` to the write address of
a join register file; the worst output, ``fab_dat_id[6]``, reads +58.2 ps. The worst hold
path at FF runs from ``u_tracker.gen_home[8].gen_slot[1].addr_q[27]`` into the scan input
of ``gen_slot[2].addr_q[7]``. These equal the figures of the run with ``--only`` on the same
``final.def`` (record "Setup margin on the extracted routes").

Record
------

``runs/signoff.csv`` was written by this run (``--record``), every row from it. Against the
file before, which held the constraint audit's four rows from release 1.0's run, one row
changed: ``timed_endpoints`` 235,726 to 235,837. The other 18 rows were written with the
values that they had. ``signoff run signoff/dws.toml --only size,placement,record`` on the
same build and the written file then compares the figures that those checks measure (the
other rows need the checks that measure them, the constraint audit among them, and were
not compared again):

.. code-block:: text

   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  record       5 of 5 items passed, 0 s
   figures: synth_cells=1.4064e+05 die_area_um2=54319 core_area_um2=52283 cell_area_um2=26854
   SIGNOFF PARTIAL dws (not signed off): 3 passed; not run: lock, design, ... (the rest)

``make ci`` on a clean clone of commit ``53122b6``, which holds this record and the README
of this run, with an empty home folder, passed 10 of 10 steps from 03:29 to 04:18, and its
flow gave the same ``final.def`` (``c33670df...``).

Project checks
--------------

``make signoff`` ran the project's checks beside the command, on the same build. The scan
flush was up to date: make kept its result from the build of 2026-12-25, on the same
stitched netlist (``FLUSH PASS: 32 chains``).

.. code-block:: text

   SS  clk_core  sinks  37370  insertion  289.3 ..  322.0 ps  skew  32.8 ps  pass
   clock tree check: pass
   SLVT share 3.19% against at most 25%: PASS
   idle           SS        3.930      3.094     9.4%     15%     100.0%  spef
   quarter        SS       14.387     25.970    34.5%     40%     100.0%  spef
   power_ratios: PASS
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset
   timing model SS: 5630 figures, 5630 pass, 0 fail, 0 other faults; ...
   timing model TT: 5630 figures, 5630 pass, 0 fail, 0 other faults; ...
   timing model FF: 5630 figures, 5630 pass, 0 fail, 0 other faults; ...
   R cycles  lines per cycle    min(1, 16 T / R)    ratio  goal 0.99
        160           0.9946              1.0000    0.995  pass
        176           0.9393              1.0000    0.939  miss
        200           0.8337              0.8800    0.947  miss
        240           0.7013              0.7333    0.956  miss
        320           0.5317              0.5500    0.967  miss
   throughput_sweep: FAIL
   gate_cascade: PASS
   gate_cascade_proof: PASS
   own checks: exit 1

The throughput sweep fails as ``signoff/pending`` lists; it is the only project check that
fails, and ``make signoff`` exits 1 on it alone.

Not done
--------

* Throughput above a round trip of 160 cycles stays missed (``signoff/pending``).
* Why sign-off reads the fabric outputs at +58.2 ps or more, where the flow's routed timing
  read nine of them under 20 ps before its last stage, was not looked into.
* The sign-off verdict is not a release: ``--release`` was not run.
