Release 1.0: release run of commit a2cf690
==========================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``a2cf690`` with an
empty build folder, from 19:45 on 2026-12-22 to 00:05 on 2026-12-23, sign-off 1.6d at
``-j 3``, with nothing else running on the machine. Memory in use stayed at or below
about 24 GB of 47 at the readings taken (every ten minutes). Commit ``a2cf690`` carries the
record that the whole run of commit ``2181f82`` renewed (record "Whole sign-off of commit
2181f82 with the record renewed"); the design, bench, constraints and flow are those of
commit ``c95e021``.

Layout
------

The flow rebuilt the layout of commit ``c95e021`` (build ``v11``) in about ten minutes.
``final.def`` has SHA-256 ``ee347c03ad85f445...``, the same as in the two earlier runs from
clean checkouts and in build ``v11``; ``final.gds`` has SHA-256 ``d4ff17e5e535e3c3...``.
Sign-off's rebuilt check holds the committed abstract and the three timing models equal to
the ones just built. The README's picture of the routed design shows this layout (drawn from
build ``v11``, which this run rebuilt byte for byte).

Result
------

The rows as printed (notes beside passing checks shortened to the ones that bound what
was checked):

.. code-block:: text

   signoff 1.6d: dws (block, asap7); logs in build/signoff/dws
   PASS  lock 2/2, rebuilt 4/4, size 2/2, structure 7/7, design 14/14, lvs 7/7
   PASS  equiv 6/6
           note: compared only with scan_en = 0
   PASS  grid 7/7, coverage 3/3, bench 17/17
   PASS  rtl 7/7
           note: not a full proof: 144 of 115189 compare points rest on 20000 random
                 cycles (u_buffer.s3_line[155], u_buffer.s3_line[157], ... and 141 more)
   PASS  placement 4/4, power 5/5, macros 11/11, gatesim 24/24, ir 2/2, crossings 14/14
   PASS  electrical 19/19, parasitics 3/3, slack 63/63, corners 14/14, routing 6/6
   PASS  drc 3/3
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
           note: 66710 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants 2/2, exceptions 3/3 (14373 s), constrained 26/26, clocks 33/33, sdc 34/34
   PASS  goals 5/5
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dws: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv``, which the release run of
commit ``48654c4`` had failed on (record "First release run of commit 48654c4"): each of
the 19 recorded figures equals its recorded value, ``excepted_endpoints`` 412 against
412. The report states ``release: true`` and lists no check that did not run. The other notes that the command printed beside passing checks (no LVS deck for the
kit and the macros taken as their LEF pins, the resets timed by ``set_max_delay`` alone,
glitch power left out, the macros' power and timing from their typical-only views, one set
of RC rules for the slow and the fast corner, the functional SDC that names the shift and
mbist files) are the same as in the earlier runs.

The project's own checks that ``make signoff`` runs after the command all passed:

.. code-block:: text

   SS  clk_core  sinks  37354  insertion  284.0 ..  322.5 ps  skew  38.5 ps  pass
   TT  clk_core  sinks  37354  insertion  218.4 ..  246.5 ps  skew  28.1 ps  pass
   FF  clk_core  sinks  37354  insertion  181.4 ..  213.8 ps  skew  32.4 ps  pass
   clock tree check: pass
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

.. list-table:: Figures of release 1.0 (layout of commit c95e021, release run of commit a2cf690)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes (SS, TT, FF)
     - +29.8 ps, +136.7 ps, +179.5 ps (func and mbist), shift +600.0 ps at SS
   * - hold slack, worst over modes (SS, TT, FF)
     - +27.0 ps, +15.9 ps, +5.5 ps
   * - worst hold path at FF
     - ``u_buffer.s3_line[463]`` to a write-data pin of a buffer SRAM (a path into a macro
       with a typical-only timing view, so an estimate)
   * - clock latency of clk_core (mean register arrival) at SS, TT, FF
     - 278.2 ps, 216.5 ps, 183.6 ps
   * - port register skew, clock-pin slew
     - 17.2 ps at FF (at most 35.7), 36.4 ps (at most 60)
   * - peak power (macros by the kit's Liberty, an estimate)
     - 109.1 mW on the run ``peak`` at TT, of which 68.0 mW in the macros
   * - static IR drop (an estimate on the typical-only macro views)
     - 1.43% (10.0 mV) on VDD, 1.63% (11.4 mV) on VSS
   * - coverage
     - 99.84% of lines, 99.80% of branches (not covered: the saturation of an event counter
       in the control and status registers, two lines and one branch)
   * - mutants
     - 30 of 30 and 20 of 20 in control logic caught
   * - exceptions
     - 16, on 412 endpoints
   * - timed endpoints
     - 235,726
   * - placed cells, synthesized cells
     - 164,259, 140,737
   * - DRC
     - none judged in 116 of the 580 windows, 66,710 markers in 18 rules that stock blocks
       break too

What the release holds, and what it does not
--------------------------------------------

Release 1.0 is commit ``a2cf690``. Its views are the ones that
``make views`` builds from this layout: the GDS, the abstract LEF and the timing models at
SS, TT and FF (the LEF and the models committed in ``views/`` at that commit, and in
``views/release_1_0/`` from release 1.1 on), the final netlist with and
without supply pins, SPEF at each corner and the constraints of each mode. The integration
notes and the interface specification describe this layout.

Left open at the release, and listed in the README: hold at FF is met by 5.5 ps, which a
top that reads hold inside the block a few ps worse than the block alone can use up; the
global route overflows on 504 edges of M6 over the join register files, though the router
leaves no marker; a done that a home sends 0 to 3 cycles after its pull, against the
protocol, can lose a poison mark, and no bench run covers it; sign-off's match of the final
netlist with the RTL rests on random cycles for 144 compare points of the buffer's S3 line
register (the project's own equivalence proof in CI proves the RTL against the routed
netlist, with ``scan_en`` at 0; see below).

CI on the released commit
-------------------------

``make ci`` (``.ci/run``) on a clean clone of commit ``a2cf690`` with an empty home folder,
from 00:08 to 00:21 on 2026-12-23: 9 passed, 0 failed. Its routed netlist is byte for byte
the release run's (``final.v`` SHA-256 ``084d9384fd68...`` in both), and its equivalence
step proved the RTL equal to the synthesized netlist and, with ``scan_en`` at 0 and the scan
outputs left out, to that routed netlist: verdict EQUIVALENT in both, with registers not
paired one to one and the RTL's power-up state free.
