Runs
====

One row for each run that decided something. Slack is setup at the SS corner with
5% derates and 20 ps uncertainty, ideal clocks and placement parasitics, and hold is
at the same corner, unless the row says routed: then the clocks are propagated, the
parasitics extracted, and hold is at FF. Overflow is the global placer's final density overflow. DRC is
the router's count, which stays empty until the design is routed. Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area
     - record
   * - first synthesis, T = 12
     - fb822c2
     - synthesis
     - estimate -0.100
     - n/a
     - n/a
     - n/a
     - n/a
     - 146,583 cells, 22,441 um2
     - First synthesis and the tracker count
   * - first placement, T = 12
     - fb822c2
     - detailed placement
     - -0.170
     - -97.7
     - +0.010
     - 0.098
     - not routed
     - 160,546 instances, 64.5%
     - First placement
   * - same RTL at T = 11
     - fb822c2 with T = 11
     - detailed placement
     - -0.168
     - -128.7
     - +0.010
     - 0.0995
     - not routed
     - 143,184 cells, 166,692 instances
     - First synthesis and the tracker count
   * - control paths pipelined
     - c884980
     - detailed placement
     - -0.115
     - -4.23
     - +0.010
     - 0.0997
     - not routed
     - 140,151 cells, 160,392 instances, 64%
     - Second placement
   * - setup repair during placement (trial, dropped)
     - c884980
     - detailed placement
     - -0.455
     - -330.4
     - +0.021
     - 0.0997
     - not routed
     - 140,151 cells
     - Second placement
   * - R2 stage and setup repair held to func values
     - 4ed887d (flow 052218d)
     - detailed placement
     - +0.002
     - 0
     - +0.010
     - 0.099
     - not routed
     - 140,935 cells, 160,048 instances, 64%
     - Third placement
   * - first synchroniser stages off the scan swap
     - 4ed887d (flow d6300f4)
     - detailed placement
     - +0.010
     - 0
     - +0.010
     - 0.099
     - not routed
     - 140,935 cells, 64%
     - (this table)
   * - scan, clock tree and first route
     - 4ed887d (flow a2eaa2e)
     - detailed route, GDS
     - +0.015 (global route, SS)
     - 0
     - +0.010 (FF)
     - 31 edges one track over
     - 3,297
     - 65% after the tree
     - Scan, clock tree and first route
   * - slice gap, all modes repaired together, repair on extracted routes
     - 1f7bd32 (flow 880ad88)
     - GDS, whole sign-off
     - +0.0176 (routed, extracted, SS)
     - 0
     - +0.0086 (FF)
     - 421 edges one track over
     - 0
     - 163,680 cells, 172,086 instances, 66%
     - Routed design and the first whole sign-off
   * - clock gates for the free-running control state (frozen RTL)
     - 19569ad (flow 74be9af)
     - GDS, own checks
     - +0.0218 (routed, extracted, SS)
     - 0
     - +0.0069 (FF)
     - not recorded
     - 0
     - 140,105 synthesized cells
     - Clock gates and the frozen RTL
   * - macro power stacks at four cuts
     - 19569ad (flow d7a45cb)
     - GDS, own checks, partial sign-off
     - +0.0078 (routed, extracted, SS)
     - 0
     - +0.0062 (FF)
     - 399 edges one track over
     - 0
     - 163,574 cells, 171,980 instances
     - Clock gates and the frozen RTL
   * - whole sign-off of the frozen RTL, first grid
     - 19569ad (flow d7a45cb)
     - whole sign-off run
     - see the record
     - see the record
     - see the record
     - as above
     - 0
     - as above
     - The second power grid and the whole sign-off of the frozen RTL
   * - second power grid, slew repair of the test-input trees on the extracted routes
     - 19569ad (flow 2a8a69f)
     - GDS, own checks, sign-off of layout, power and timing
     - +0.0108 (routed, extracted, SS)
     - 0
     - +0.0059 (FF)
     - 923 edges over (910 on M6)
     - 0
     - 163,469 cells, 171,875 instances
     - The second power grid and the whole sign-off of the frozen RTL
   * - workload at T = 10, copy of the frozen RTL
     - 19569ad (T = 10 copy)
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.9367 lines per cycle (goal 0.99), miss
     - First synthesis and the tracker count
   * - stack pads redrawn without removing the grid builder's M6 patches; macro buffers beside the leaf buffers (v1, rejected)
     - 19569ad (flow f5c3981, uncommitted changes)
     - routed, extracted
     - -0.0010 (routed, extracted, SS)
     - not recorded
     - +0.0058 (FF)
     - 988 edges over (965 on M6)
     - 0
     - not recorded
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - macro buffers beside the leaf buffers (v3, rejected)
     - 19569ad (flow f5c3981, uncommitted change)
     - routed, extracted
     - +0.0080 (routed, extracted, SS)
     - 0
     - +0.0058 (FF)
     - 949 edges over
     - 0
     - clock skew 60.5 ps SS, over the limit
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - thin stack pads on M6, grid builder's M6 patches removed (v4)
     - 19569ad (flow e40837c)
     - GDS, views
     - +0.0187 (routed, extracted, SS)
     - 0
     - +0.0057 (FF)
     - 179 edges over (175 on M6)
     - 0
     - idle power 15.5% of full load, over the limit
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - whole sign-off of commit 0135e59 (the v4 layout, rebuilt from a clean checkout)
     - 19569ad (flow 0135e59)
     - whole sign-off run
     - see the record
     - see the record
     - see the record
     - as v4
     - 0
     - as v4
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - at most two macro buffers on a net (v6, rejected)
     - 19569ad (uncommitted change)
     - routed, extracted
     - +0.0169 (routed, extracted, SS)
     - 0
     - +0.0060 (FF)
     - 170 edges over
     - 0
     - clock skew 101.7 ps SS, insertion 392.2 ps
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - clock tree repair judged by slack (v7, no gain)
     - 19569ad (uncommitted change)
     - routed, extracted
     - +0.0338 (routed, extracted, SS)
     - 0
     - +0.0058 (FF)
     - 172 edges over
     - 0
     - clock skew 43.2 ps SS, 47.7 FF
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - clock tree repair by skew after the macro buffers (v8)
     - 19569ad (flow b4fc502)
     - GDS, views
     - +0.0116 (routed, extracted, SS)
     - 0
     - +0.0061 (FF)
     - 176 edges over
     - 0
     - clock skew 37.7 ps SS, 35.2 TT, 41.2 FF
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - clock buffers in LVT (v10, rejected)
     - 19569ad (uncommitted change)
     - routed, extracted
     - +0.0026 (routed, extracted, SS)
     - 0
     - +0.0077 (FF)
     - not recorded
     - 0
     - insertion 395.7 ps SS, over the limit
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - macro clock gates and gated BIST comparators (v11)
     - c95e021
     - GDS, views, own checks, partial sign-off
     - +0.0190 (routed, extracted, SS)
     - 0
     - +0.0094 (FF)
     - 504 edges over (all on M6, over the join register files)
     - 0
     - 140,761 synthesized cells; idle power 13.9%
     - Stack pads, macro clock gates and the whole sign-off of commit 0135e59
   * - release run, clean checkout (layout of v11 rebuilt exactly)
     - 48654c4 (layout of c95e021)
     - GDS, views, whole sign-off with release bars, own checks
     - +0.0298 (routed, extracted, SS)
     - 0
     - +0.0055 (FF)
     - 504 edges over
     - 0
     - 164,259 placed cells; SIGNOFF FAIL on the record's excepted endpoints alone (412 against 420)
     - First release run of commit 48654c4
   * - whole run with --record, clean checkout (layout of v11 rebuilt exactly)
     - 2181f82 (layout of c95e021)
     - GDS, views, whole sign-off, own checks
     - +0.0298 (routed, extracted, SS)
     - 0
     - +0.0055 (FF)
     - 504 edges over
     - 0
     - 164,259 placed cells; SIGNOFF PASS, record renewed (412 excepted endpoints)
     - Whole sign-off of commit 2181f82 with the record renewed
   * - release run, clean checkout (layout of v11 rebuilt exactly); release 1.0
     - a2cf690 (layout of c95e021)
     - GDS, views, whole sign-off with release bars, own checks
     - +0.0298 (routed, extracted, SS)
     - 0
     - +0.0055 (FF)
     - 504 edges over
     - 0
     - 164,259 placed cells; SIGNOFF PASS with the record compared (412 excepted endpoints)
     - Release 1.0: release run of commit a2cf690
   * - hold ECO on release 1.0's routed database (18 ps, every placed cell locked)
     - 39a2f18 (layout of c95e021 with the ECO)
     - GDS, views, own checks, sign-off frozen and slack
     - +0.0289 (routed, extracted, SS)
     - 0
     - +0.0146 (FF)
     - 504 edges over (release 1.0's route, kept)
     - 0
     - 7,957 delay cells added, none resized or moved; 16,053 nets rerouted
     - Hold ECO on release 1.0's routed layout
   * - repaired RTL, hold margin 18 ps in the flow
     - b596aa9
     - GDS, views, sign-off slack and corners, own checks
     - +0.0227 (routed, extracted, SS)
     - 0
     - +0.0160 (FF)
     - 294 edges over
     - 0
     - 140,743 synthesized cells, 21,012 hold cells inserted; power ratios at SS 17.6% and 40.1% (missed)
     - RTL repairs at the ports and the hold margin in the flow
   * - whole sign-off with --record (make signoff), layout of b596aa9 as built
     - 5fead89 (layout of b596aa9)
     - GDS, views, whole sign-off, own checks
     - +0.0227 (routed, extracted, SS)
     - 0
     - +0.0160 (FF)
     - 294 edges over
     - 0
     - every check up to the constraint audit passes; the audit gave no verdict in the run's time
     - RTL repairs at the ports and the hold margin in the flow
   * - leakage recovery in the last stage
     - d91862f
     - GDS, views, own checks, sign-off slack and corners
     - +0.0239 (routed, extracted, SS)
     - 0
     - +0.0160 (FF)
     - 294 edges over
     - 0
     - 9,129 of 13,168 SLVT cells to RVT or LVT; power ratios at SS 16.5% (missed) and 39.2%
     - Leakage recovery on the extracted routes
   * - clock gates ahead of the row gates
     - 5601224 (RTL of 5dcd585)
     - GDS, views, own checks, sign-off slack and corners
     - +0.0043 (routed, extracted, SS)
     - 0
     - +0.0163 (FF)
     - 677 edges over
     - 0
     - 1,088 row-level gates behind 20; power ratios at SS 9.4% and 34.5%
     - Clock gates ahead of the row gates
   * - whole sign-off with --record (make signoff), layout of d91862f as built
     - 2ed9453 (layout of d91862f)
     - whole sign-off, stopped in the constraint audit
     - +0.0239 (routed, extracted, SS)
     - 0
     - +0.0160 (FF)
     - 294 edges over
     - 0
     - every check up to the constraint audit passes; the audit gave no verdict in the run's time
     - Leakage recovery on the extracted routes
   * - whole sign-off with --record (make signoff at -j 3), layout of 5601224 as built
     - dc8b427 (layout of 5601224)
     - whole sign-off, stopped in the constraint audit; own checks beside it
     - +0.0043 (routed, extracted, SS)
     - 0
     - +0.0163 (FF)
     - 677 edges over
     - 0
     - every check up to the constraint audit passes; the audit of the func mode alone takes about two hours at -j 3, and the run was stopped in it
     - Clock gates ahead of the row gates
   * - setup margin on the extracted routes, make signoff with --record and --only
     - 6a5782d (RTL of 5dcd585; the same final.def as built at 9b2b6a4)
     - GDS, views, own checks, sign-off without the constraint audit, coverage and mutants
     - +0.0260 (routed, extracted, SS)
     - 0
     - +0.0163 (FF)
     - 677 edges over
     - 0
     - 23 sign-off checks pass, goals 7 of 7; runs/signoff.csv written; 173,575 cells, 26,854.5 um2
     - Setup margin on the extracted routes
   * - whole sign-off with --record (make signoff, -j 8), layout of 6a5782d as built
     - b1c5c77 (layout of 6a5782d)
     - GDS, views, whole sign-off, own checks
     - +0.0260 (routed, extracted, SS)
     - 0
     - +0.0163 (FF)
     - 677 edges over
     - 0
     - SIGNOFF PASS, 29 checks, the constraint audit, coverage and mutants among them; own checks pass but the throughput sweep (pending); runs/signoff.csv written; 3 h 13 min
     - Whole sign-off of the layout of commit 6a5782d
