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

=============================  ======================================  ========
goal                           figure                                  limit
=============================  ======================================  ========
throughput ratio               0.9925 / min(1, 16 x 11 / 160) = 0.9925   0.99
request latency (cycles)       9                                       10
data latency (cycles)          6                                       8
=============================  ======================================  ========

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
