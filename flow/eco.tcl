source flow/load.tcl
source flow/corners.tcl

open_stage_corners $build_dir/6_fill.odb {SS FF}
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics

set reports $build_dir/reports
file mkdir $reports

# EXTRACTED SLACK
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
puts "before the repair:"
report_mode_slack

# REPAIR
# Routing takes a few ps of hold from the port paths at the fast corner, where the capture register
# sits behind the mean clock arrival. Hold is repaired on the extracted routes, and the changed nets
# are routed again. Setup is repaired only where it fails.
set hold_margin 2
remove_fillers
global_route -start_incremental
repair_timing -setup -max_passes 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/final.odb
write_def $build_dir/final.def

# NETLIST
# Fill and tap cells have no function and no Liberty, so the netlist leaves them out.
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/final.v
