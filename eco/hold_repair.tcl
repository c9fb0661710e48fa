source flow/load.tcl
source flow/corners.tcl

# The ECO starts from the routed, filled database of release 1.0 and writes into its own folder.
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/dws/final.odb"}]
open_stage_corners $start_db {SS FF}
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics

set reports $build_dir/reports
file mkdir $reports

# Hold cells come from the delay cells and buffers in RVT, the slowest flavour, which the flow's
# list bars elsewhere. Every other repair keeps to the flow's own cells.
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# SLACK BEFORE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef

proc report_worst_paths {file} {
  set out [open $file w]
  dict for {scene pair} [mode_slack] {
    puts $out [format "%s_setup_ns %.4f" $scene [expr {[lindex $pair 0] / 1000.0}]]
    puts $out [format "%s_hold_ns %.4f" $scene [expr {[lindex $pair 1] / 1000.0}]]
  }
  close $out
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $file.paths
    report_checks -scenes $name -path_delay max -group_path_count 1 -digits 1 >> $file.paths
  }
}
file delete $reports/eco_before.txt.paths $reports/eco_repaired.txt.paths
report_worst_paths $reports/eco_before.txt
puts "before the ECO:"
report_mode_slack

# START STATE
# No start cell may move, so every placed cell is locked through the repairs. The hold repair
# would otherwise shift neighbours aside to make room for its cells.
set block [ord::get_db_block]
remove_fillers
set start_masters [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# HOLD REPAIR
# 12 ps for the chip, which reads hold inside the block up to 6 ps worse, 4 ps because sign-off's
# extraction reads hold tighter than the flow at FF, and 2 ps for the macros' typical-only view.
# Setup in the flow may fall to 15 ps, which sign-off reads about 10 ps better.
set hold_margin 18
set setup_margin 15
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10

# Slew and capacitance are repaired as in the release's last stage, with the test inputs free.
proc port_cases {file} {
  set cases {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
      lappend cases $value $port
    }
  }
  close $handle
  return $cases
}
set mode_files [dict create func $sdc_file {*}$mode_constraints]
dict for {mode file} $mode_files {
  set_mode $mode
  foreach {value port} [port_cases $file] {
    unset_case_analysis [get_ports $port]
  }
}
set_mode func
repair_design -slew_margin 10 -cap_margin 10
dict for {mode file} $mode_files {
  set_mode $mode
  foreach {value port} [port_cases $file] {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func

# Setup is repaired only where the hold cells took it under the margin, by sizes and buffers.
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# LEGALISATION
# Only new cells, and resized ones that no longer fit, move.
set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_route -end_incremental

set out [open $reports/eco_changes.txt w]
puts $out "cells_added $added"
puts $out "cells_resized [llength $resized]"
foreach name $resized {
  puts $out "resized $name [dict get $start_masters $name] [[[$block findInst $name] getMaster] getName]"
}
close $out

# SLACK AFTER THE REPAIR
# Untouched nets keep their extracted parasitics, and the changed ones their estimates.
report_worst_paths $reports/eco_repaired.txt
puts "after the repair, on global routes for the changed nets:"
report_mode_slack

write_db $build_dir/eco_groute.odb
