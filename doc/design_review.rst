====================
Design review record
====================

The first plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary traffic, traffic at the limits, errors and mode
changes, and the area, timing, clock and power budgets. The plan was then fixed.
A second reading of the fixed plan found five places where two events meet and
the plan did not say what happens. The rules chosen for them are now part of the
Emmonsite-DWS block plan and specification and of the Emmonsite-DWS interface
specification.

The tables keep the failing case, its severity, the fix, and the run that
covers it. Bench runs are named by their ``+test`` argument, and run records by
their title. A row says "not run yet" until its run has been made.

All twelve bench runs passed on the RTL of commit 4ed887d, at T = 11 (run
record "Bench runs on the RTL"). Coverage passed in an earlier run and was not
repeated on that commit. The bench's home model checks the fabric IDs, the
one-request-per-line rule and the data in every run, so a row that names one
bench run is also covered by these checks in the others. The bench ran on the
RTL only. No gate-level simulation has been made, and equivalence checking,
the clock tree script and the IR analysis have not been run yet.

Findings on the first plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 16 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Pulls and dones shared one response lane. Every line needs both, so
       the block could not exceed half a line per cycle.
     - serious
     - Separate pull and response lanes, one message per cycle each.
     - ``workload`` run, throughput goal
     - passed on commit 4ed887d, 0.9925 lines per cycle against a goal of
       0.99 (Bench runs on the RTL)
   * - 2
     - A home with no free tracker entry stalled S4 and with it every other
       home. At T = 12 an entry is held about 168 cycles, and random
       addresses reached only 0.64 to 0.93 lines per cycle.
     - serious
     - The line is written first and queued per home (16 - T deep). Each
       queue head allocates on its own, and only a full queue stalls S4.
     - ``workload`` run, and ``conflict`` run with one hot home
     - both passed on commit 4ed887d (Bench runs on the RTL)
   * - 3
     - The join entry completed on done plus failed equal to expected but
       kept one failed flag. Two failing chunks in one burst (retry limit 0)
       never completed, the stream stopped and transaction IDs leaked. A
       burst with no enabled byte never completed either.
     - serious
     - A failed chunk counts as returned and the flag only sets the status.
       Completion is checked on every update, the final-count one included.
     - ``retry`` run (limit 0, two failing chunks), and ``regs`` and
       ``random`` runs (burst with no enabled byte)
     - passed on commit 4ed887d (Bench runs on the RTL)
   * - 4
     - The throughput formula used the home round trip, but an entry lives
       about 5 to 7 cycles longer, so T = 10 gives 0.96 lines per cycle.
     - serious below T = 11
     - T is at least 11. The round trip is measured port to port, and the
       entry is allocated late and freed early.
     - ``workload`` run, throughput goal
     - T set to 11 (First synthesis and the tracker count). Goal met at
       T = 11 with a 160-cycle round trip on commit 4ed887d (Bench runs on
       the RTL)
   * - 5
     - The tracker entry held no buffer line, so the arbiter could not drive
       ``fab_req_id`` without a search of all 256 lines.
     - minor
     - The buffer line is stored in the entry at allocation.
     - ``latency`` run, and the home model's ID checks in every run
     - passed on commit 4ed887d, request latency 9 cycles (Bench runs on the
       RTL)
   * - 6
     - After a core reset alone, new chunks reused IDs still held by homes,
       so an old pull carried new data to the old line and a home waited for
       ever. Pulls sent during the reset were lost.
     - serious
     - Pull and response ready are low in reset. A quarantine of 1,024
       cycles answers pulls with poison, counts other answers as protocol
       errors and issues nothing.
     - ``reset`` run (core reset with pulls in flight), and both Murphi
       models with a core reset
     - no error in the model runs (section Protocol models). ``reset`` run
       passed on commit 4ed887d (Bench runs on the RTL)
   * - 7
     - The credit counter was reloaded when ingress was enabled. Toggling the
       enable with 20 credits owed allowed 52 requests into a 32-entry
       queue, or wrapped past 63.
     - serious
     - Credits in use are counted, never below zero, and cleared only by a
       core reset.
     - ``regs`` run (enable toggled with credits owed), and ``reset`` run
     - passed on commit 4ed887d (Bench runs on the RTL)
   * - 8
     - The registered per-home candidate was granted in two successive
       cycles for an isolated write, so one line had two requests
       outstanding.
     - serious
     - A grant clears its home's candidate, and R0 masks the entry granted
       in the same cycle.
     - ``latency`` run (one request per isolated write), and the Murphi
       pipeline model
     - no error in the model runs. ``latency`` run passed on commit
       4ed887d (Bench runs on the RTL)
   * - 9
     - ``trst_n`` passed through a ``tck`` synchroniser. The TAP left reset two
       edges late and missed the first TMS bits, and with ``tck`` stopped the
       reset did nothing.
     - serious
     - ``trst_n`` is the TAP's asynchronous reset. The BIST stop crosses to
       ``clk_core`` through a synchroniser.
     - ``reset`` run, TAP reset alone with ``tck`` stopped, then Shift-IR from
       the first edge
     - passed on commit 4ed887d (Bench runs on the RTL)
   * - 10
     - The flop count was about 20% short (about 30,700 from the plan's own
       storage), which put the first outline at 66%.
     - serious
     - A flop table per unit in the plan, the outline derived from it and
       corrected by trial synthesis. The table now counts about 37,300,
       which needs about 168 x 252 um at 62%.
     - Synthesis of the RTL, and the placed outline
     - 38,198 flops at T = 12 (First synthesis and the tracker count), 37,469
       flops at T = 11 in the synthesis of commit 4ed887d. The die of the
       second placement is 190.5 x 285.1 um (Second placement). Over the
       planned size, open
   * - 11
     - Output budgets read against the clock pin lost about 340 ps of
       insertion, so ``fab_dat`` missed by about 150 ps.
     - serious
     - Budgets count from the mean clock arrival at the registers, and
       every port has its register beside its pin.
     - Sign-off timing on the placed and the routed design
     - partly run. Sign-off's early check on the placed design passes its
       sdc and constrained items (budgets from the mean arrival, every port
       constrained). Slack on port paths needs the routed design, which is
       not clean yet (Scan, clock tree and first route)
   * - 12
     - The one-cycle compare broadcast 46 address bits to all 192 entries
       (about 240 ps of buffering) and needed about 736 ps in RVT at SS.
     - serious
     - Each home compares its own queue head against its own entries, so
       nothing is broadcast.
     - Placed timing at SS
     - missed on the S5 path in the first placement (First placement). With
       the queue head in a fixed slot, the S5 path is no longer among the
       failing paths (Second placement, commit c884980). Placed WNS of
       commit 4ed887d is +2 ps with TNS 0 (Third placement)
   * - 13
     - Clock insertion from the southwest pin with RVT clock cells and ICGx1
       came to about 440 ps against 380 ps.
     - serious
     - LVT or SLVT clock cells, ICGx2 to ICGx4, a non-default rule down to
       the gates, and a stage budget of about 320 ps.
     - Clock insertion and skew script after the tree
     - met on the first tree: 286 to 325 ps of insertion and 39 ps of skew
       at SS over every register and macro clock pin, with placement
       parasitics (Scan, clock tree and first route). Routed and extracted,
       on the layout of the second power grid: 298.7 to 353.3 ps of
       insertion and 54.6 ps of skew at SS (The second power grid and the
       whole sign-off of the frozen RTL)
   * - 14
     - A 25-um bump pad cannot be drawn on M9, whose width is limited to
       2 um.
     - minor
     - Bumps are not drawn in the block. They enter the IR analysis as
       source points on the M9 straps under each footprint.
     - Sign-off IR drop with the bump sources
     - met: with the bumps as points on the M9 straps under each footprint,
       the first grid dropped 11.1% and 27.9%, and the second 2.18% on VDD
       and 2.14% on VSS, within 2.4% (The second power grid and the whole
       sign-off of the frozen RTL)

Cases from the second reading
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 16 20

   * - #
     - Failing case
     - Severity
     - Rule chosen
     - Covered by
     - Status
   * - A1
     - A pull reads one bank in the same cycle as S4 must write, and the
       other bank is full. Writing the read bank collides with the read on
       a single-port macro, and writing a full bank overwrites a held line.
     - serious
     - S4 stalls and writes nothing. With no read in the cycle it writes the
       bank with more free lines, bank 0 on a tie.
     - ``conflict`` run, bank exhaustion case (sized from T), and the
       Murphi pipeline model
     - no error in the model runs. ``conflict`` run passed on commit
       4ed887d (Bench runs on the RTL)
   * - A2
     - An ingress start or end of burst meets a response update on one
       join macro. If the first line of a burst left S2 before its start was
       recorded, a fast response could update an entry that did not exist
       yet. A data-error mark sent as its own update would need a third
       port.
     - serious
     - Response updates go first. Ingress operations wait and stall the
       front, and a burst's first line leaves S2 only with its start
       accepted. Data-error marks stay in the chunk row until the chunk's
       done.
     - ``conflict`` run (join collisions), and the Murphi pipeline model
     - no error in the model runs. ``conflict`` run passed on commit 4ed887d
       (Bench runs on the RTL). The collisions are swept in time, because the
       bench cannot aim a transaction at a given macro
   * - A3
     - A pull taken just before a core reset lost its data in the reset,
       and the home waited for ever.
     - serious
     - Pull and response ready fall first. Pulls already taken get their
       data during a drain of 8 cycles, and only then does the internal
       reset start.
     - ``reset`` run, core reset with pulls in flight, and both Murphi
       models
     - no error in the model runs. ``reset`` run passed on commit 4ed887d
       (Bench runs on the RTL)
   * - A4
     - A core reset in mid-burst left the root port sending the rest of the
       burst. Those beats have no header, so they would form chunks under a
       stale header or a completion that nobody waits for.
     - serious
     - After a core reset, and whenever no burst is open, ingress takes and
       discards beats until one with ``in_sop``. Discarded beats make no
       chunk and no completion.
     - ``reset`` run, core reset in mid-burst, and the Murphi pipeline
       model
     - no error in the model runs. ``reset`` run passed on commit 4ed887d
       (Bench runs on the RTL)
   * - A5
     - A done arrives for a chunk that was never pulled. Dropping it left
       the chunk for ever unreturned, so its transaction never completed,
       its entry and line leaked, and a later chunk to that line waited for
       ever.
     - serious
     - The chunk is counted as returned with a protocol-error flag in its
       join entry, and its entry and line are freed. Status priority is
       protocol error, then data error, then retries exhausted, then ok.
     - ``retry`` run (done before data), and the Murphi message model
     - no error in the model runs. ``retry`` run passed on commit 4ed887d
       (Bench runs on the RTL)

Findings from later runs
========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 16 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - A 4 KB burst returns 64 dones on consecutive cycles, all to one join
       macro. The start of a new burst whose transaction falls in that macro
       waits for the whole run of dones, so ingress stalls for up to about 64
       cycles and the sustained rate falls below the throughput goal.
     - serious
     - The rule of case A2 stays for the first cycle. An ingress operation
       that has waited a cycle then takes the macro, and the displaced
       response waits in a held slot and goes out with the next response
       of the same transaction.
     - ``workload`` run, throughput goal, and ``conflict`` run (runs of 64
       dones while a new burst starts)
     - fixed. Both runs passed on commit 4ed887d, and the ``workload`` run
       reached 0.9925 lines per cycle (Bench runs on the RTL). Before the
       fix it reached 0.917 to 0.979

Findings on the cascaded clock gates
====================================

The gates ahead of the row-level gates (Emmonsite-DWS block plan and specification,
section Clock gating) changed the clock structure after RTL freeze, so the change was
reviewed against the requirements and the plan in the same way: every child enable was
traced back to the enable ahead of it, and the enable paths and the insertion budget
were recomputed. No functional fault was found. Each child enable is an AND with a term
that the enable ahead contains, so it holds in any state that scan or a fault loads.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 16 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The insertion budget counted one gate level. With a second level on 1,088
       gates it sums to 370 ps against 380 ps, and the clock gating table did not
       list the new gates.
     - minor
     - A second gate row in the budget, the new gates in the table, and the
       insertion taken from the routed tree.
     - ``make clock-tree-check``
     - fixed. 289.3 to 322.0 ps and 32.7 ps of skew at SS on the layout of
       commit 5601224 (Clock gates ahead of the row gates)
   * - G2
     - A row enable without ``data_err_valid`` in the chunk table's rows' gate
       passes the first check, because none of its five bench runs raises
       ``data_err_valid`` alone. A lone poison mark would then be lost and a
       later done report status 0 instead of 2.
     - moderate
     - The probe runs in all twelve bench runs, and a proof covers every state
       and input.
     - ``make gate-cascade-proof`` and ``make gate-cascade-check``
     - fixed. The proof fails with that term taken out, and passes on commit
       5601224 for all 1,088 gates behind 20 (Clock gates ahead of the row gates)
   * - G3
     - The probe judges only gates that are enabled in some run, sees no X
       enable, no scan and no memory test, and drops any gate that rises while
       ``clk_core`` is low without saying which.
     - minor
     - The proof covers X, scan and the memory test. The probe counts the gates
       never enabled and fails on any gate of another clock but the register
       port's two.
     - ``make gate-cascade-check``
     - fixed. 0 gates never enabled over the twelve runs on commit 5601224
   * - G4
     - The home gate of the tracker now also clocks 16 gates. Its enable is the
       deepest of the gates ahead (retry decode, OR5 and OR2), about +98 ps at
       SS on the layout of commit b596aa9 before the change.
     - minor
     - None needed. It is timed in every mode.
     - sign-off slack
     - met. The whole sign-off of the layout of commit 6a5782d passes its
       slack check, 63 of 63 (Whole sign-off of the layout of commit 6a5782d)

Protocol models
===============

Two Murphi models check the protocol, each at the smallest size at which
requests collide. The message model holds the splitter's chunk table, egress,
credits and the ordered completion of one stream, two homes with one line each,
two fabric IDs, two transactions and three chunks, a retry limit of 1 and 2
credits, with at most one core reset. Each fabric lane is a slot per home and ID,
so messages on different lanes can overtake each other. The pipeline model
follows the tracker, arbiter, chunk table and join cycle by cycle with two homes,
T = 2, a queue of 2, four lines in two banks, two transactions on one join macro
(so every ingress and response operation meets on it) and two streams.

.. list-table:: Model runs (model make target)
   :header-rows: 1
   :widths: 18 46 16 20

   * - Run
     - Size
     - States
     - Result
   * - messages
     - 3 chunks, 2 homes, one core reset
     - 1,172,846
     - no error
   * - pipeline
     - 2 chunks, 2 bursts, 2 streams, 3 addresses, one core reset
     - 11,643,924
     - no error
   * - pipeline_bank
     - 4 chunks, 1 burst, 2 addresses on one home, no reset
     - 6,248,592
     - no error
   * - pipeline_chain
     - 4 chunks to one line, 2 bursts, 2 streams, one core reset
     - 11,930,480
     - no error

Every run ends within five minutes. No run record exists in runs/ yet.

The models leave out byte masks and data contents (a write carries the chunk's
arrival number, so only the last writer of a line is checked), the timing of
the quarantine and drain (modelled as lasting until the old messages are gone
and the accepted pulls have their data), S1 and S2 (each cycle's operation
leaving S2 is a free choice), credits and completion back-pressure in the
pipeline model, and any faulty home except one that sends a done before data.
The pull path in the pipeline model has two stages, with a drain to match.

Each of the following runs takes back one rule and must end in a
counterexample. Each counterexample has a bench case.

.. list-table:: Counterexamples and their tests
   :header-rows: 1
   :widths: 20 42 38

   * - Rule taken back
     - Counterexample
     - Bench case
   * - Drain before reset
     - A pull taken as the reset is seen loses its data, and the home waits
       for ever
     - ``reset`` run, core reset with pulls in flight
   * - Quarantine
     - A new chunk reuses an ID whose old request is still at the home
     - ``reset`` run, core reset with pulls in flight
   * - Early done returns the chunk
     - The chunk stays requested for ever, its stream stops and the line
       leaks
     - ``retry`` run, done before data
   * - Same-cycle free seen by S5
     - A chunk waits on an entry freed in the cycle of its compare, and
       deadlocks
     - ``latency`` run, second write to a line timed to its first's free
   * - Granted entry masked at R0
     - An isolated write is granted twice
     - ``latency`` run, one request per isolated write
   * - Join forwarding
     - An end-of-burst update reads the entry in the cycle of its
       initialisation and gets stale counts
     - ``conflict`` run, join collisions
   * - S4 stall on an empty bank
     - The read forces the write to the bank that has no free line
     - ``conflict`` run, bank exhaustion
   * - Discard before the first sop
     - The rest of a burst cut by a reset enters with no header
     - ``reset`` run, core reset in mid-burst
   * - Drain in the pipeline model
     - As the first row, seen cycle by cycle
     - ``reset`` run, core reset with pulls in flight

The models also fixed these rules, which the specification now states: R0 drops
the entry granted in the same cycle, a join stall holds S4 like a queue stall,
the queue-full flag is registered, a freed line is written again only from the
next cycle on, an operation right behind a join write takes it by forwarding,
no request issues during the drain, returned credits still count during the
drain, the data carry no home and are routed by ID, and a retry is compared
with the limit before the count is raised.
