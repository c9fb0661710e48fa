source flow/load.tcl
source flow/corners.tcl

open_stage_corners $build_dir/eco_groute.odb {SS FF}
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics

set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# The router takes the guides of the changed nets from the incremental global route and keeps
# the wires of every other net.
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/eco_antenna.rpt

# FILL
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
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/final.v
