source flow/load.tcl
source flow/corners.tcl

open_stage_corners $build_dir/5_groute.odb {SS FF}
require_file $sdc_file
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics

set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# ANTENNAS
check_antennas -report_file $reports/route_antenna.rpt
write_db $build_dir/6_route.odb

# FILL
# The filler takes the Vt of its neighbours, so every Vt in use needs its own masters.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

write_db $build_dir/6_fill.odb
