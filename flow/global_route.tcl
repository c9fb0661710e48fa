source flow/load.tcl
source flow/corners.tcl

open_stage_corners $build_dir/4_cts.odb {SS FF}
require_file $sdc_file
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# M6 and M7 carry no pin access, so they keep less in reserve. At the placement's 0.25, 130 M6 edges
# over the join macro column and the buffer channel stayed over their reduced capacity.
set_global_routing_layer_adjustment M6-M7 0.15

set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# The route fails, and the stage with it, if an edge is left short of tracks. Edges over the
# reduced capacity that still have free tracks pass; the congestion report names them.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The routed wires take a few ps of hold from the ports into the ingress registers at the fast
# corner, so hold and setup are repaired once more, and the routes of the changed nets follow.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -max_passes 5
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set out [open $reports/groute_summary.txt w]
puts $out "wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $out "tns_ns [format %.4f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $out "hold_wns_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
puts $out "hold_tns_ns [format %.4f [expr {[sta::total_negative_slack -min] / 1000.0}]]"
dict for {scene pair} [mode_slack] {
  puts $out [format "%s_setup_ns %.4f" $scene [expr {[lindex $pair 0] / 1000.0}]]
  puts $out [format "%s_hold_ns %.4f" $scene [expr {[lindex $pair 1] / 1000.0}]]
}
close $out
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/groute_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/groute_paths.txt

write_db $build_dir/5_groute.odb
