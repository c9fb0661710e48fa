# CLOCKS
# The tester drives every clock at 100 MHz from one edge during shift, so the three clocks are timed
# together here and chains that pass from one to another keep their setup and hold checks.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
create_clock -name tck -period 10000 [get_ports tck]
source constraints/dws_margins.sdc

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The memory test stays off while the chains shift.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source constraints/dws_boundary.sdc
source constraints/dws_ports.sdc
