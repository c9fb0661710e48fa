source flow/load.tcl
source flow/corners.tcl

# SETUP AT SS ALONE
# The port budgets take the register at the mean clock arrival as their reference, and with SS and FF
# loaded together that register is chosen against both corners, so that the last repair, which
# needs FF for hold, judges the port paths against another reference than the flow's routed timing,
# which loads one corner a session. On the first layout with the setup margin, 9 outputs of the
# fabric port read under 20 ps of setup slack at SS alone while that repair saw them at 25 ps or
# more.
# This stage repairs setup to the same margin with SS alone loaded, routes the changes and extracts
# the routes again. Routing a change takes some of what the repair gained (from 24.9 to 21.1 ps on
# the same layout), so the round repeats, at most three times, until the extracted routes keep
# 22 ps, the slack that keeps the goal of +20 ps in sign-off (plan, Setup margin).
set setup_margin 25
set setup_target 22
set setup_rounds 3

open_stage_corners $build_dir/7_eco.odb {SS}
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics
set_dont_use $dont_use_cells

set reports $build_dir/reports
file mkdir $reports

set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Worst setup slack in ps over every scene, on freshly extracted routes.
proc extracted_setup {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  report_mode_slack
  set worst 1e9
  dict for {scene pair} [mode_slack] { set worst [expr {min($worst, [lindex $pair 0])}] }
  return $worst
}

puts "before the repair:"
set worst [extracted_setup eco_setup_before]
for {set round 1} {$round <= $setup_rounds} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -max_passes 5
  puts "round $round, after the setup repair:"
  report_mode_slack
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_setup_drc.rpt -verbose 1
  filler_placement $fillers
  puts "round $round, routed and extracted:"
  set worst [extracted_setup eco_setup_round$round]
  if {$worst >= $setup_target} break
}
puts [format "worst setup slack at SS after %d rounds: %.1f ps (target %d ps)" [expr {min($round, $setup_rounds)}] $worst $setup_target]

check_placement -verbose
global_connect

write_db $build_dir/final.odb
write_def $build_dir/final.def

# NETLIST
# Fill and tap cells have no function and no Liberty, so the netlist leaves them out.
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/final.v
