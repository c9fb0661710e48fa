Leakage recovery on the extracted routes
========================================

The layout of commit ``b596aa9`` missed both power ratios at SS (idle 17.6% against 15%,
quarter load 40.1% against 40%). At SS 2.08 of the 7.73 mW of idle standard-cell power is
leakage, and 1.60 mW of that sits in SLVT cells: 0.97 mW in 13,069 data cells that setup
repair chose while their paths still missed, and 0.54 mW in the 1,531 clock buffers behind
the clock gates. The rest of the idle power is the free-running clock tree from the root to
the 1,251 clock gates (4.50 mW in 368 buffers, their wires and the gates' clock pins, at
2.1 fF each) and the gates themselves (0.78 mW).

Fix
---

The last stage of the flow (``flow/eco.tcl``) now takes every SLVT data cell and register
whose paths keep at least 25 ps of setup slack to RVT, or else to LVT, before the hold repair
on the extracted routes. Cells are taken in order of slack with the timer updated after each
change, and a change that leaves a path through the cell under 25 ps is undone. The three
flavours share one layout, so no cell moves and no wire changes. The clock tree keeps its
cells.

Result
------

The stage was rerun from the ``6_fill.odb`` of layout ``b596aa9`` at commit ``d91862f``
(twice, with the same ``final.def``, SHA-256 ``a2ba2b6c...``). Of 13,168 SLVT cells 6,604
went to RVT and 2,525 to LVT::

    SLVT data cells and registers: 13168, to RVT 6604, to LVT 2525
    ss         setup     16.4 ps  hold     40.7 ps
    ff         setup    157.0 ps  hold     13.1 ps

Power from ``make power-ratios`` on that build, with its own gate simulations:

.. list-table::
   :header-rows: 1

   * - figure
     - layout ``b596aa9``
     - with leakage recovery
   * - idle, SS
     - 7.73 mW, 17.6%
     - 7.12 mW, **16.5% (missed)**
   * - quarter load, SS
     - 17.65 mW, 40.1%
     - 16.94 mW, 39.2%
   * - full load, SS
     - 44.06 mW
     - 43.19 mW
   * - idle and quarter load, TT
     - 13.2%, 36.9%
     - 13.1%, 36.7%
   * - SLVT share
     - 8.62%
     - 3.42%
   * - setup SS, flow
     - +15.3 ps
     - +16.4 ps
   * - hold FF, TT and SS, flow
     - +16.6, +27.7, +43.1 ps
     - +17.8, +27.5, +42.9 ps
   * - router markers
     - 0
     - 0

On the same build the tree is the one of layout ``b596aa9`` (skew 35.8 ps and insertion 278.2
to 314.1 ps at SS), the routed netlist is proved equal to the RTL with ``scan_en`` at 0, the
timing models agree with the routed timing in 5,630 of 5,630 figures a corner, the 12 control
outputs are known after reset, no macro is enabled in 5,140 idle cycles, and the bump list is
unchanged. The stage takes about 25 minutes more than before.

An LVT clock tree, tried and not taken
--------------------------------------

With the tree built from LVT buffers instead of SLVT (the rest of the flow unchanged, then
the same recovery by a trial script), idle at SS fell to 15.6% (6.64 of 42.50 mW) and
quarter load to 38.6%. The idle ratio stays over 15%, since the tree's buffers lose 28% of
their internal power but its wires and the gates' clock pins do not change, and full load
falls as well. The slower tree reached 334.7 to 372.4 ps of insertion at SS against the cap
of 380, and the flow's setup slack fell from +15.3 to +10.1 ps on a path whose launch clock
arrived 56 ps after its capture clock. Sink clusters of 32 gave more buffers (2,269 against
1,916 at the tree stage) and more clock power.

Not done
--------

The idle ratio is still missed. Meeting it needs the clock to stop ahead of the leaf gates
when the block is idle, which is an RTL change, and the layout and the whole sign-off again.
Sign-off's slack and corner checks (``signoff run signoff/dws.toml --only slack,corners``)
pass on this layout, 63 of 63 and 14 of 14::

    figures: period_ns=0.714 setup_slack_ns=0.023925 hold_slack_ns=0.015967

That is +23.9 ps setup at SS (+22.7 on layout ``b596aa9``) and +16.0 ps hold at FF (the
same), +26.9 at TT and +42.1 at SS.

Whole sign-off, stopped in the constraint audit
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on this layout at commit ``2ed9453`` from 08:00 on
2026-12-24, at ``-j 3``, beside the layout run, the checks and the CI run of the record
"Clock gates ahead of the row gates". Every check before the constraint audit passed:

.. code-block:: text

   PASS  lock 2/2, rebuilt 4/4, size 2/2, design 14/14, structure 7/7, lvs 7/7
   PASS  equiv 6/6, grid 7/7, bench 17/17, placement 4/4, crossings 14/14
   PASS  coverage 3/3, rtl 7/7, power 5/5, gatesim 24/24, macros 11/11, ir 2/2
   PASS  electrical 19/19, parasitics 3/3, slack 63/63, corners 14/14
   PASS  routing 6/6, drc 3/3, mutants 2/2 (9423 s)

IR drop read 1.56% on VDD and 1.67% on VSS. The rtl check rested 146 of 115,238 compare
points on 20,000 random cycles, and the drc check judged no marker in 116 of the 580
windows (66,620 markers in 17 rules that stock blocks break too). The audit of the func
mode started at 10:03 and had not ended when the run was stopped at 12:20, with the shift
and mbist modes still to come, so the run gave no verdict, no goals were compared and
``runs/signoff.csv`` was not written. The own checks that ``make signoff`` runs afterwards
did not run. The layout of commit ``5601224`` replaces this one.
