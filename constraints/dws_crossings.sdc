# CLK_CFG AND CLK_CORE
# The register port hands over through synchronised request and done levels, and its address, data
# and read data are held while those levels cross. Bound every path between the two clocks to one
# clk_core period, so that held data settles before the level that qualifies it.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Register port read data and done level back to clk_cfg, bounded as above.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# TCK AND CLK_CORE
# The memory test start toggle enters clk_core through a synchroniser, and done and fail return
# through synchronisers and are static once the test is done. Bound them to one clk_core period.
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Memory test status back to tck, bounded as above.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
