source flow/load.tcl
source flow/corners.tcl

open_stage_corners $build_dir/6_fill.odb {SS FF}
set ::clock_tree_built 1
read_mode_constraints
set_stage_parasitics
set_dont_use $dont_use_cells

set reports $build_dir/reports
file mkdir $reports

# EXTRACTED SLACK
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
puts "before the repair:"
report_mode_slack

# LEAKAGE
# At SS most of the leakage is in SLVT cells that setup repair chose while a path still missed.
# Each SLVT data cell and register is taken to RVT, or else to LVT, if every path through it keeps
# 25 ps of setup slack, largest slack first, with the timer updated after each change. The
# flavours share one layout, so nothing moves and no wire changes. The clock tree keeps its cells.
set leakage_margin 25
proc setup_slack_through {inst} {
  set worst 1e9
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {![$iterm isOutputSignal] && !($sequential && [$iterm isInputSignal])} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master]} continue
  if {[get_lib_cells -quiet [regsub {_SL$} $master _R]] eq ""} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} { lappend candidates [list $inst [setup_slack_through $inst]] }
}

# The scan flops are barred from repair, not from a change of flavour.
unset_dont_use [get_lib_cells SDF*]
set recovered {R 0 L 0}
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry inst slack
  if {$slack < $leakage_margin} break
  set master [[$inst getMaster] getName]
  set cell [get_cells [$inst getName]]
  foreach tag {R L} {
    replace_cell $cell [get_lib_cells [regsub {_SL$} $master _$tag]]
    if {[setup_slack_through $inst] >= $leakage_margin} {
      dict incr recovered $tag
      break
    }
    replace_cell $cell [get_lib_cells $master]
  }
}
set_dont_use $dont_use_cells
puts "SLVT data cells and registers: [llength $candidates], to RVT [dict get $recovered R], to LVT [dict get $recovered L]"
report_mode_slack

# REPAIR
# Routing takes a few ps of hold from the port paths at the fast corner, where the capture register
# sits behind the mean clock arrival. Hold is repaired on the extracted routes, and the changed nets
# are routed again. Setup is repaired first, on every path under 25 ps, and a hold cell may not then
# take a path's setup slack under 22 ps. Sign-off's extraction has read the worst setup slack from
# 1.8 ps worse to 10.8 ps better than the flow, so that 22 ps in the flow keeps the goal of +20 ps
# (plan, Setup margin).
set setup_margin 25
set hold_setup_margin 22
remove_fillers
global_route -start_incremental
# Slew and capacitance are repaired on the extracted routes as well. Every mode holds scan_en and
# test_mode by case analysis, so the timer gives their trees no slew and a repair would pass them
# by, while sign-off's electrical check reads them all the same: on the first layout of the second
# grid ten inverters of scan_en's tree read 328 ps of input slew at SS, against Liberty's 320 ps.
# The repair therefore sees the test inputs free, as in placement, and the cases are set again
# from each mode's constraints afterwards.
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
repair_timing -setup -setup_margin $setup_margin -max_passes 5
puts "after the setup repair:"
report_mode_slack
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
puts "after the hold repair:"
report_mode_slack
set_dont_use [get_lib_cells $hold_cells]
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

# flow/eco_setup.tcl repairs setup once more at SS alone and writes the final database and netlist.
write_db $build_dir/7_eco.odb
