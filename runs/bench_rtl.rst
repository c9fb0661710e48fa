Bench runs on the RTL
=====================

Sign-off's design and bench checks ran on the RTL of commit 4ed887d
(``signoff run signoff/dws.toml --only design,bench``). Verilator builds the
testbench once and runs each of the twelve plusargs lines of design.json, with
clk_core at 0.714 ns.

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        17 of 17 items passed, 98 s
   figures: bench_lines_per_cycle=0.9925 bench_trackers_per_home=11
            bench_round_trip_cycles=160 bench_request_latency_cycles=9
            bench_data_latency_cycles=6

Goals
-----

=============================  =======================================  =====
goal                           figure                                   limit
=============================  =======================================  =====
throughput ratio               0.9925 / min(1, 16 x 11 / 160) = 0.9925  0.99
request latency (cycles)       9                                        10
data latency (cycles)          6                                        8
=============================  =======================================  =====

History
-------

* The first workload runs gave 0.917 to 0.979 lines per cycle: a new burst's
  start waited behind runs of up to 64 dones to its join macro. The join now lets
  an ingress op that has waited one cycle take its macro and holds the displaced
  response, merging later responses of the same transaction into it.
* After T went from 12 to 11, the conflict run failed because its bank-exhaustion
  case assumed 192 tracker entries; it now derives 16 x T entries and 8 x T lines
  per bank from the package, and the case still ends with the write that meets a
  full bank stalling.
* The request path gained the R2 stage, so the latency run reads 9 cycles
  instead of 8.

Not covered by these runs: the netlist (gate simulation), status "data error"
at the pins (one stuck bit in a macro model is always corrected), and any
transaction ID aimed at a given join macro (the IDs are internal, so join
collisions are swept in time rather than aimed).

Mutants
-------

CI's run of sign-off's mutant check on commit 4ed887d (``make ci``, step
``ci-signoff-function``, 872 s):

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
   survivor 15 (all): rtl/dws_sram_128x64.sv:42: u_buffer.gen_bank[1].gen_slice[1].u_sram.check_q stuck at 0
   survivor 92 (control): rtl/dws_join.sv:229: '!jop_init' stuck at 1, in the logic of u_join.macro_ren

An earlier draw left home 10's rotation within a home as a survivor; the regs run
now checks that a retried line is requested again only after the other lines of
its home, and that mutant is caught. The two survivors above stay, as listed
weaknesses:

* Survivor 15 disables the BIST compare of a buffer wrapper that no run faults.
  Only one macro model is faulted (bank 1 slice 3, fail bit 13), so the compares
  of the other 23 wrappers are exercised only in the passing direction.
* Survivor 92 adds a join-table read when a transaction opens. That op writes the
  whole entry and never uses the read data, so the mutant changes nothing that
  the pins show; it adds only a macro read in a busy cycle.

Coverage and survivors
----------------------

Coverage was already above both bars, and one bench change raised it further.
The retry run now sends a second answer to an ID in the cycle after the first (a
retry behind a retry, then a done behind a done). The interface specification's
home protocol drops both and counts them as protocol errors, and they reach the
chunk table's path for a response that meets the decision on the message before
it. The fail branch of the join table wrapper's BIST compare is excluded in the
configuration, because only a faulty join macro can reach it and the fault run
plants its stuck bits in a buffer macro. The mutant draw did not move, and both
survivors stay.

==================  =======================  =======================
figure              before                   after
==================  =======================  =======================
lines               99.26 % (1207 of 1216)   99.67 % (1210 of 1214)
branches            99.01 % (501 of 506)     99.40 % (501 of 504)
mutants, all        29 of 30                 29 of 30
mutants, control    19 of 20                 19 of 20
bench, 12 runs      not measured             22.5 s of simulation
==================  =======================  =======================

The figures come from these runs:

* Coverage before: ``signoff run signoff/dws.toml --only coverage --out
  build/h1/coverage_before -j 4`` on commit d37a1a2.
* Coverage after: ``signoff run signoff/dws.toml --only coverage --out
  build/h1/coverage -j 4``.
* Mutants before: CI's run on commit 4ed887d, quoted above.
* Mutants after: ``signoff run signoff/dws.toml --only mutants -j 4 --out
  build/h1/mutants`` (921 s).
* Bench: ``signoff run signoff/dws.toml --only lock,design,bench --out
  build/h1/bench`` passed with all twelve runs ending in BENCH PASS. The
  simulation times are the wall times in the run logs.

The coverage and mutant runs after the change used an export of commit d37a1a2
with the new testbench and the coverage section, because the working
configuration then included a file that did not exist yet. Neither check reads
anything that differs between the two.

Still uncovered:

* Chunk table lines 108 and 115, a response that meets the issue of its own ID.
  A home must answer one cycle before the request is on the pins to reach it. A
  probe run outside the bench showed that the block then takes the answer as one
  for that request (a retry is counted and the chunk is requested again). The
  outcome table by chunk state would drop it, as an answer to a chunk waiting to
  be requested, but the specification has no row for a request and a response on
  one ID in adjacent cycles. No test was added until the specification states
  the outcome.
* Register counter saturation (``sum[32]``), which takes 2^32 events.

Survivors:

* Survivor 15 stays. A fault-free macro always returns the March C- pattern, so
  no stimulus at the pins can make an unfaulted wrapper's compare differ, and
  only a fault planted in bank 1 slice 1 shows the mutant. The fault run's macro
  is fixed by the run list in design.json, so catching it needs a change there,
  such as a fault pattern that matches every buffer wrapper.
* Survivor 92 stays. An initialisation never shares a cycle with a response read
  on its macro, and the new entry is built without the read data, so the extra
  read reaches no output. Sign-off did not finish its proof and left it as a
  survivor, but no test at the pins can catch it.

The fault run's instance pattern (``u_buffer.gen_bank[1].gen_slice[3]``) also
holds on the flat netlist, where the macro is the escaped instance
``\u_buffer.gen_bank[1].gen_slice[3].u_sram.u_macro``, as in the synthesized
netlist and in the netlist that sign-off writes from the layout's DEF. Verilator,
Icarus Verilog and the project's simulator all print that name in the module path
without the backslash. On a small netlist with three such instances, each of them
matched exactly that instance and planted both stuck bits there. The whole
netlist was not simulated for this.

Three faulted macros and answers ahead of a request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two bench changes then closed what the lists above left open.

* The fault run now plants stuck bits in three macros at once: bits 5 and 6 of
  bank 1 slice 3 (as before, so that some codewords become uncorrectable and
  completions carry status 2), bit 17 of bank 1 slice 1 (one corrected codeword)
  and bit 40 of join table macro 2. Bits 63:32 of a join entry are never used, so
  the join fault is seen by BIST alone and the traffic after it stays
  predictable. The run checks the whole 24-bit fail mask read through
  MBIST_STATUS, which must be 0x402800 (bits 11, 13 and 22 set, every other bit
  clear), and the scoreboard predicts CORRECTED and UNCORRECTABLE from every
  stuck bit of bank 1. This catches survivor 15, and the join table wrapper's
  fail branch is now reached, so its coverage exclusion was removed.
* The retry run answers one chunk just ahead of its requests: a retry one cycle
  before the new request is on the pins, a retry in the same cycle as the next
  request, and a done one cycle before the request after that. The block takes
  each as the answer to that request, and the interface specification's home
  protocol now gives this outcome in its table by chunk state. The case checks
  that the line is requested four times, that RETRIES counts three more, and
  that the done ends the chunk with status protocol error and one more
  PROTOCOL_ERRORS. It covers chunk table lines 108 and 115.

The macro models take ``+stuck_macro`` as a comma-separated list of faults, each
a part of the instance path followed by its stuck bits. The run uses
``u_buffer.gen_bank[1].gen_slice[3].u_sram:5:6``,
``u_buffer.gen_bank[1].gen_slice[1].u_sram:17`` and ``u_join.gen_rf[2].u_rf:40``,
with ``+expect_fail=402800``. The closing bracket keeps ``gen_slice[1]`` from
matching any other slice, and the bank index keeps bank 0 out. A small netlist
with the flat, escaped macro names of these three and of two unfaulted macros
(bank 0 slice 1 and join macro 1) planted the bits in exactly the three named
macros under Verilator, Icarus Verilog and the project's simulator. The whole
netlist was not simulated for this.

==================  =======================  =======================
figure              before                   after
==================  =======================  =======================
lines               99.67 % (1210 of 1214)   99.84 % (1214 of 1216)
branches            99.40 % (501 of 504)     99.80 % (505 of 506)
coverage exclusion  1                        0
mutants, all        29 of 30                 30 of 30
mutants, control    19 of 20                 19 of 20
bench, 12 runs      22.5 s of simulation     20.6 s of simulation
==================  =======================  =======================

The "after" figures come from these runs, one at a time with ``-j 4``:

* Bench: ``signoff run signoff/dws.toml --only lock,design,bench --out
  build/h4/bench`` passed (lock 2 of 2, design 14 of 14, bench 17 of 17, every
  run ending in BENCH PASS, figures unchanged).
* Coverage: ``signoff run signoff/dws.toml --only coverage --out
  build/h4/coverage`` passed with no exclusion.
* Mutants: ``signoff run signoff/dws.toml --only mutants -j 4 --out
  build/h4/mutants`` passed in 922 s. It ran before the last bench edit, which
  added one end-of-line comment.

.. code-block:: text

   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
   15,all,caught,"test=mbist_fault,...": u_buffer.gen_bank[1].gen_slice[1].u_sram.check_q stuck at 0
   survivor 92 (control): rtl/dws_join.sv:229: '!jop_init' stuck at 1, in the logic of u_join.macro_ren

Still open:

* Register counter saturation (``sum[32]``, lines 226 and 227 of the register
  block), which takes 2^32 events.
* Survivor 92, for the reason given above.
* The ahead-of-request case relies on a new request being exactly 7 cycles behind
  a retry in an idle block. The specification gives 7 cycles as the earliest, so
  the case fails with a message, rather than passing untested, if that timing
  ever moves.

Completion spacing behind a stalled port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function sign-off on commit a670586 left one survivor:

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught
   survivor 29 (all): rtl/dws_join.sv:603: u_join.out_stream[2] stuck at 0 in 'out_stream == 6'(s)',
            in the logic of u_join.at_port (Yosys's $eq, pin A, bit 2 of 6)

In the mutated netlist the stuck bit feeds the compare against 20 (binary
010100), so that compare never matches. Stream 20 is then not held back while its
own completion waits in the port register, and with cpl_ready low its next
completion is loaded into the skid register. When cpl_ready rises, the two are
taken in adjacent cycles, where the interface specification asks for 3. While
cpl_ready stays high, a completion is taken in the cycle it appears and the other
terms of ``at_port`` keep the spacing, so only a stall shows the mutant. The one
directed case with cpl_ready low used stream 7, and in random traffic another
stream always took the skid register first.

The conflict run now repeats that case for every stream. Each stream gets a head
line that its home holds and one to three one-beat bursts behind it, which
complete first. With cpl_ready low, the heads are answered one stream at a time,
so no other stream competes for the skid register. cpl_ready rises 12 cycles
after the stream's first completion is at the port and falls once all of the
stream's completions are taken. The spacing checker and the scoreboard's order
check watch every handshake. Under mutant 29 the run now stops with:

.. code-block:: text

   [15042] ERROR stream 20: completion tag 0x8c taken 1 cycles after the previous one of its stream
   BENCH FAIL

A first version with two bursts behind every head caught mutant 29 but left
control mutant 97 (``u_join.gen_txn[60].finished[0]`` stuck at 0 in the logic
of ``tag_q``) surviving. The earlier bench had caught it only in the random
traffic of the later cases, which the new case moved. With 2 to 4 bursts per
stream it is caught again in the transaction pool case (stream 44 returns a
stale tag), but that catch still depends on the random traffic.

==================  =======================  =======================
figure              before (a670586)         after
==================  =======================  =======================
mutants, all        29 of 30                 30 of 30
mutants, control    20 of 20                 20 of 20
lines               99.84 % (1235 of 1237)   99.84 % (1235 of 1237)
branches            99.80 % (505 of 506)     99.80 % (505 of 506)
bench, 12 runs      30.2 s of simulation     31.1 s of simulation
conflict run        16,836 cycles            19,077 cycles
==================  =======================  =======================

Both columns come from ``signoff run signoff/dws.toml --only
lock,design,bench,mutants,coverage -j 4 --out build/signoff-function``, which
passed every check it ran. The bench time is sign-off's ``rtl_simulation_s``
with four runs in parallel.

Still open:

* No test aims at a given transaction number, so a mutant in one transaction
  record is caught only when the traffic happens to complete that transaction
  behind an incomplete head.
