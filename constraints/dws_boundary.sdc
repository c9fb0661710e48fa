# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# LOADS
set_load 5 [get_ports -filter "direction == output" {in_* cpl_*}]
set_load 10 [get_ports -filter "direction == output" fab_*]
set_load 5 [get_ports -filter "direction == output" cfg_*]
set_load 5 [get_ports {scan_out* tdo}]
