# Emmonsite-DWS, flat block in ASAP7: the specification's limits and targets.
kind = "block"
kit = "asap7"
cells = 164000                 # twice the planned 82,000 placed instances, as a ceiling

[timing]
max_delay_ns = 0.714           # crossings and asynchronous inputs: one clk_core period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.714              # 1.4 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "mbist"]
period_ns = 2.5                # 400 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"                     # tck in every mode, and every clock in scan shift
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["in_*", "cpl_*"]       # west edge, root complex adjacent
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_*"                 # east edge, mesh stop across a channel
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"                 # south edge, register port on clk_cfg
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                     # test ports in every mode, and every port in scan shift: 45% of clk_cfg
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "throughput_ratio"    # measured against min(1, 16 x trackers per home / home round trip)
value = "bench_lines_per_cycle / min(1, 16 * bench_trackers_per_home / bench_round_trip_cycles)"
min = 0.99

[[goal]]
figure = "bench_request_latency_cycles"   # full line's arrival to its request, without contention
max = 10

[[goal]]
figure = "bench_data_latency_cycles"      # home's pull to its data, without contention
max = 8

# OUTLINE
[[goal]]
figure = "die_area_um2"        # frozen at RTL freeze: 190.512 x 285.120 um, height 1.5 x width, 62%
min = 54318
max = 54320

# POWER AND IR DROP
[power]
workload = "test=peak"         # unaligned partial bursts at full rate across all homes, with retries
# No macro_mw: it would be added to the macros' Liberty power, which at full access already
# exceeds the specification's 1.4 mW (128x64) and 1.1 mW (64x64 1R1W), so IR is judged high.

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the peak workload's power

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"
