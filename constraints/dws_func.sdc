# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_cfg -period 2500 [get_ports clk_cfg]
create_clock -name tck -period 10000 [get_ports tck]
source constraints/dws_margins.sdc

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The memory test is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source constraints/dws_boundary.sdc
source constraints/dws_ports.sdc

# CROSSINGS
source constraints/dws_crossings.sdc
