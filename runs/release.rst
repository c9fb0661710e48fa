First release run of commit 48654c4
===================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``48654c4`` with an
empty build folder, from 07:15 to 11:40 on 2026-12-22, sign-off 1.6d at ``-j 3``. The
flow rebuilt the layout of commit ``c95e021`` (build ``v11``) exactly: ``final.def`` has
SHA-256 ``ee347c03ad85f445...``, as before, and the rebuilt views equal the committed
abstract and models. Memory in use peaked at about 24 GB of 47.

Every check that had something to judge passed except ``record``, which compares the run's
figures with ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 412, recorded as 420 (within 0.02)
   SIGNOFF FAIL dws (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Cause
-----

The recorded 420 comes from the whole run of commit ``0135e59`` (layout ``v4``). After the
macro clock gates of commit ``c95e021`` the figures of size, placement, routing, power and
slack were renewed with ``--only ... --record``, but the constraint audit was not, so the
record kept the older layout's count of excepted endpoints. The layout of ``c95e021`` has 8
fewer endpoints under the same 16 exceptions. An exception count is compared exactly, so
the release fails although no check of the design fails. Which 8 endpoints left was not
traced: the older run's logs were lost with its machine.

The fix is to renew that figure from this layout (``signoff run signoff/dws.toml --only
exceptions --record``, which runs the constraint audit of every mode, about 2.6 hours) and
to run the release again. Neither has been done yet.

Figures
-------

.. list-table:: Figures of the release run (layout of commit c95e021)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes (SS, TT, FF)
     - +29.8 ps, +136.7 ps, +179.5 ps (func and mbist), shift +600.0 ps at SS
   * - hold slack, worst over modes (SS, TT, FF)
     - +27.0 ps, +15.9 ps, +5.5 ps
   * - clock latency, skew, port register skew, clock-pin slew
     - 278.2 ps, 33.2 ps, 17.2 ps (at most 35.7), 36.4 ps (at most 60)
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
   * - DRC
     - none judged in 116 of the 580 windows, 66,710 markers in 18 rules that stock blocks break too

The rows as printed, passing checks:

.. code-block:: text

   PASS  lock 2/2, rebuilt 4/4, size 2/2, structure 7/7, design 14/14, placement 4/4
   PASS  lvs 7/7, equiv 6/6, bench 17/17, coverage 3/3, rtl 7/7, grid 7/7, power 5/5
   PASS  crossings 14/14, gatesim 24/24, macros 11/11, ir 2/2, parasitics 3/3
   PASS  electrical 19/19, slack 63/63, corners 14/14, routing 6/6, drc 3/3, mutants 2/2
   PASS  exceptions 3/3, clocks 33/33, constrained 26/26, sdc 34/34, goals 5/5

The project's own checks that ``make signoff`` runs after the command all passed:

.. code-block:: text

   clock tree check: pass     (skew 38.5 ps SS, 28.1 TT, 32.4 FF; insertion 284.0 to 322.5 ps SS)
   scan_flush: PASS, 32 chains flushed, 96 bits each
   SLVT share 7.85% against at most 25%: PASS
   power_ratios: PASS         (idle 13.9%, quarter 37.2% of full-load standard-cell power)
   idle_macro_check: PASS, 28 macro enables low in each of 5140 core cycles after reset
   XCHECK PASS: 12 ports known for 1200 cycles after reset
   timing model SS, TT, FF: 5630 figures, 5630 pass, 0 fail

So every check of the design passed on the layout of commit ``c95e021``, and the release
is not made: the record holds one figure of the older layout.

Afterwards (2026-12-22, 14:34 to 19:02): the record was renewed by a whole run with
``--record`` of commit ``2181f82`` on the same rebuilt layout, which gave SIGNOFF PASS
(record "Whole sign-off of commit 2181f82 with the record renewed"). The release run of
commit ``a2cf690``, which carries that record, then gave SIGNOFF PASS on the same layout
(record "Release 1.0: release run of commit a2cf690").
