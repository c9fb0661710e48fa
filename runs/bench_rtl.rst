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
