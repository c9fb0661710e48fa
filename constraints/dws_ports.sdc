source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks clk_core] period]
set cfg_period [get_property [get_clocks clk_cfg] period]
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]
set test_clock [at_mean_arrival tck]

# WEST EDGE: INGRESS AND COMPLETION
set west_inputs [get_ports -filter "direction == input" {in_* cpl_*}]
set west_outputs [get_ports -filter "direction == output" {in_* cpl_*}]
set_input_delay {*}$core_clock -max [expr {ceil(0.40 * $core_period)}] $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max [expr {ceil(0.40 * $core_period)}] $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# EAST EDGE: FABRIC
set east_inputs [get_ports -filter "direction == input" fab_*]
set east_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core_clock -max [expr {ceil(0.50 * $core_period)}] $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max [expr {ceil(0.50 * $core_period)}] $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# SOUTH EDGE: REGISTER PORT
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_clock -max [expr {ceil(0.45 * $cfg_period)}] $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max [expr {ceil(0.45 * $cfg_period)}] $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# SOUTH EDGE: SCAN AND TEST ACCESS
set_input_delay {*}$core_clock -max 1125 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 1125 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_input_delay {*}$test_clock -max 1125 [get_ports {tms tdi}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max 1125 [get_ports tdo]
set_output_delay {*}$test_clock -min 0 [get_ports tdo]

# RESETS
# The reset inputs are asynchronous and each enters through a synchroniser or, for the test access
# port, an asynchronous clear, so they have no port budget. Bound them to one clk_core period instead.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n trst_n}]
# No hold check on the asynchronous reset inputs, for the same reason.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n trst_n}]
