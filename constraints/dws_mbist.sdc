# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_cfg -period 2500 [get_ports clk_cfg]
create_clock -name tck -period 10000 [get_ports tck]
source constraints/dws_margins.sdc

# MODE
# Memory test mode: the macros take their pins from the test controller at the functional clock.
set_case_analysis 1 [get_ports test_mode]
# Memory test runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source constraints/dws_boundary.sdc
source constraints/dws_ports.sdc

# CROSSINGS
source constraints/dws_crossings.sdc
