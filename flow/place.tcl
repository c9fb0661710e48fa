source flow/load.tcl
open_stage $build_dir/1_floorplan.odb
require_file $sdc_file
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
# Setup repair runs while the test inputs still hold their functional values. With them free it
# worked on test-mode paths that func never times and left WNS at -455 ps (second placement
# record); held, it closed the functional paths.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -max_passes 10

# The second design repair sees the test inputs free, so that scan_en gets its buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $build_dir/2_place.odb
write_def $build_dir/placed.def
