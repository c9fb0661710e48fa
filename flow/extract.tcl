source flow/load.tcl
source flow/corners.tcl

open_stage_corners $build_dir/final.odb {SS}
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics

set reports $build_dir/reports
file mkdir $reports

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# CONSTRAINT CHECKS
# Endpoints without a clock and constraints that name nothing stop the flow in CI.
read_spef $build_dir/final.spef
check_setup -verbose > $reports/routed_check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.txt

# LAYOUT CHECKS
# Counts for the CI gate: nets with two or more pins and no wire, and supply nets with a shape
# that does not reach the grid.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set out [open $reports/routed_layout.txt w]
puts $out "unrouted_nets [llength $unrouted]"
foreach supply {VDD VSS} {
  set failed [catch {check_power_grid -net $supply -error_file $reports/routed_grid_$supply.rpt} message]
  puts $out "grid_${supply}_unconnected $failed"
}
close $out
if {[llength $unrouted]} {
  puts "unrouted nets: [lrange $unrouted 0 19]"
}
