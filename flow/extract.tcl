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

# The timer's own list also names unread input ports, which the netlist structure check judges,
# and the reset synchronisers' first stages, which set_max_delay bounds from the reset pins. Only
# endpoints with no check at all are counted.
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set input_names [lmap port [all_inputs] {get_full_name $port}]
set unread {}
set bounded {}
set unconstrained {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} continue
  if {[lsearch -exact $input_names $name] >= 0} {
    lappend unread $name
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    with_output_to_variable path {report_checks -to $pin -path_delay max -format end}
    if {[regexp {\((MET|VIOLATED)\)} $path]} {
      lappend bounded $name
      continue
    }
  }
  lappend unconstrained $name
}
set out [open $reports/routed_endpoints.txt w]
foreach {kind names} [list unread_input $unread max_delay_only $bounded unconstrained $unconstrained] {
  foreach name $names { puts $out "$kind $name" }
}
close $out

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
puts $out "unconstrained_endpoints [llength $unconstrained]"
foreach supply {VDD VSS} {
  set failed [catch {check_power_grid -net $supply -error_file $reports/routed_grid_$supply.rpt} message]
  puts $out "grid_${supply}_unconnected $failed"
}
close $out
if {[llength $unrouted]} {
  puts "unrouted nets: [lrange $unrouted 0 19]"
}
