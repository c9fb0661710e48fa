Whole sign-off of commit 2181f82 with the record renewed
========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``2181f82`` with an
empty build folder, from 14:34 to 19:02 on 2026-12-22, sign-off 1.6d at ``-j 3``, with
nothing else running on the machine. Memory in use stayed at or below about 18 GB of 47
at the readings taken (every 30 minutes).

Why this run
------------

The release run of commit ``48654c4`` (record "First release run of commit 48654c4")
failed on the record alone: ``runs/signoff.csv`` held 420 excepted endpoints from the
whole run of commit ``0135e59``, while the layout of commit ``c95e021`` has 412. That
record renewed size, placement, routing, power and slack with ``--only``, but not the
constraint audit. This run renews every figure of the record from one whole run of the
layout that a clean checkout rebuilds, so that the next release run compares against the
same layout.

Layout
------

The flow rebuilt the layout of commit ``c95e021`` (build ``v11``) in about ten minutes:
``final.def`` has SHA-256 ``ee347c03ad85f445...``, equal to the release run's and to
build ``v11``, and sign-off's rebuilt check holds the committed abstract and models equal
to the ones just built.

Result
------

.. code-block:: text

   PASS  lock 2/2, rebuilt 4/4, size 2/2, structure 7/7, design 14/14, bench 17/17
   PASS  coverage 3/3, lvs 7/7, equiv 6/6, grid 7/7, placement 4/4, crossings 14/14
   PASS  rtl 7/7, power 5/5, macros 11/11, gatesim 24/24, electrical 19/19
   PASS  parasitics 3/3, slack 63/63, corners 14/14, ir 2/2, routing 6/6, drc 3/3
   PASS  mutants 2/2, exceptions 3/3 (14608 s), constrained 26/26, clocks 33/33
   PASS  sdc 34/34, goals 5/5
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dws: 29 passed; not applicable: frozen, antenna, levels, faults, record

``gatesim`` ran every bench run, ``mbist`` and ``mbist_fault`` among them, on the
synthesized and the final netlist of this layout: 24 of 24 runs pass. The notes that the
command printed beside passing checks (equivalence with scan_en at 0 and the scan outputs
not compared, no LVS deck for the kit, the resets timed by ``set_max_delay`` alone, the
functional SDC that names the shift and mbist files) are the same as in the release run.

The record changed in two figures, both from the constraint audit, which the earlier
``--only`` records had not renewed:

.. code-block:: text

   -dws,excepted_endpoints,420
   +dws,excepted_endpoints,412
   -dws,timed_endpoints,235588
   +dws,timed_endpoints,235726

Every other figure of ``runs/signoff.csv`` was written again with the same value.

The project's own checks that ``make signoff`` runs after the command all passed, with the
same figures as the release run:

.. code-block:: text

   SS  clk_core  sinks  37354  insertion  284.0 ..  322.5 ps  skew  38.5 ps  pass
   TT  clk_core  sinks  37354  insertion  218.4 ..  246.5 ps  skew  28.1 ps  pass
   FF  clk_core  sinks  37354  insertion  181.4 ..  213.8 ps  skew  32.4 ps  pass
   scan_flush: PASS, 32 chains flushed, 96 bits each
   SLVT share 7.85% against at most 25%: PASS
   idle              7.200      3.094    13.9%     15%     100.0%  spef
   quarter          19.252     25.970    37.2%     40%     100.0%  spef
   power_ratios: PASS
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset
   timing model SS, TT, FF: 5630 figures, 5630 pass, 0 fail

Figures
-------

.. list-table:: Figures of the whole run with the record (layout of commit c95e021)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes (SS, TT, FF)
     - +29.8 ps, +136.7 ps, +179.5 ps (func and mbist), shift +600.0 ps at SS
   * - hold slack, worst over modes (SS, TT, FF)
     - +27.0 ps, +15.9 ps, +5.5 ps
   * - clock latency of clk_core at SS
     - 278.2 ps
   * - peak power (macros by the kit's Liberty, an estimate)
     - 109.1 mW, of which 68.0 mW in the macros
   * - static IR drop (an estimate on the typical-only macro views)
     - 1.63% (11.4 mV) on the worse rail
   * - coverage
     - 99.84% of lines, 99.80% of branches
   * - mutants
     - 100% and 100% in control logic
   * - exceptions
     - 16, on 412 endpoints
   * - timed endpoints
     - 235,726
   * - placed cells, synthesized cells
     - 164,259, 140,737
   * - DRC
     - none judged in 116 of the 580 windows, 66,710 markers in 18 rules that stock blocks break too

What is left
------------

This run signs off the layout of commit ``c95e021`` with the record renewed. It is not a
release: sign-off refuses ``--release`` together with ``--record``, and a release run of
the commit that carries this record (about 4.4 hours from a clean checkout) did not fit
in the time left after it. The release run and the tag come next.
