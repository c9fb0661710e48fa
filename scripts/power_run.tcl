source flow/settings.tcl

foreach name {POWER_NETLIST POWER_SPEF POWER_VCD POWER_SCOPE POWER_RESULT SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_run: $name is not set"
  }
}
foreach name {POWER_NETLIST POWER_VCD SDC} {
  if {![file exists $::env($name)]} {
    error "power_run: missing $::env($name)"
  }
}

# LIBRARIES
# The specification gives its targets at the slow corner, so the ratios are judged at SS.
# POWER_CORNER=TT reads the typical Liberty instead, for comparison.
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "SS"}]
if {$corner ni {SS TT}} {
  error "power_run: POWER_CORNER is $corner, not SS or TT"
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach vt $vt_list {
  foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz
                 SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt _C_ _${corner}_] $group]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set_thread_count $thread_count

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design dws
read_sdc $::env(SDC)

# A run without parasitics is only for trials on a placed netlist, and says so in its result.
set parasitics $::env(POWER_SPEF)
if {$parasitics eq "none"} {
  puts "power_run: no parasitics, wire capacitance left out"
} else {
  if {![file exists $parasitics]} {
    error "power_run: missing $parasitics"
  }
  read_spef $parasitics
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> open_drivers]} {
    error "power_run: cannot read the parasitic annotation report"
  }

  # Only outputs without a load (open adder carry outputs, for one) have no extracted net, so
  # more than 1% of the nets without parasitics means the SPEF belongs to another netlist.
  set net_count [llength [get_nets *]]
  if {$open_drivers > 0.01 * $net_count} {
    error "power_run: $open_drivers of $net_count nets have no parasitics"
  }
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "power_run: cannot read the activity annotation report"
}
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

# Sign-off asks for the activity of 95% of the pins, and a wrong scope or a foreign VCD shows
# up here before the long power run.
if {$annotated_pct < 95.0} {
  error [format "power_run: activity on %.1f%% of the pins, fewer than 95%%" $annotated_pct]
}

# POWER
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "power_run: no $group line in the power report"
  }
  dict set groups $group $total
}
set macro_mw [expr {1000.0 * [dict get $groups Macro]}]
set pad_mw [expr {1000.0 * [dict get $groups Pad]}]
set total_mw [expr {1000.0 * [dict get $groups Total]}]
set standard_mw [expr {$total_mw - $macro_mw - $pad_mw}]

set result [open $::env(POWER_RESULT) w]
puts $result [format "standard_mw %.6f" $standard_mw]
puts $result [format "macro_mw %.6f" $macro_mw]
puts $result [format "total_mw %.6f" $total_mw]
puts $result [format "annotated_pct %.2f" $annotated_pct]
puts $result "parasitics [expr {$parasitics eq "none" ? "none" : "spef"}]"
puts $result "corner $corner"
close $result
