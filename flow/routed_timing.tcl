source flow/load.tcl
source flow/corners.tcl

# One corner a session: with several loaded, the port budgets' mean clock arrival mixes them.
set corner $::env(CORNER)
open_stage_corners $build_dir/final.odb [list $corner]
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics
require_file $build_dir/final.spef
read_spef $build_dir/final.spef

set reports $build_dir/reports
file mkdir $reports

# SLACK BY MODE
set out [open $reports/routed_slack_$corner.txt w]
dict for {scene pair} [mode_slack] {
  puts $out [format "%s_setup_ns %.4f" $scene [expr {[lindex $pair 0] / 1000.0}]]
  puts $out [format "%s_hold_ns %.4f" $scene [expr {[lindex $pair 1] / 1000.0}]]
}
close $out

foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
    > $reports/routed_paths_$name.txt
  report_checks -scenes $name -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
    >> $reports/routed_paths_$name.txt
}

