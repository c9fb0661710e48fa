source flow/settings.tcl

foreach name {POWER_NETLIST POWER_SPEF POWER_VCD POWER_SCOPE SDC BREAKDOWN_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_breakdown: $name is not set"
  }
}
foreach name {POWER_NETLIST POWER_SPEF POWER_VCD SDC} {
  if {![file exists $::env($name)]} {
    error "power_breakdown: missing $::env($name)"
  }
}

# LIBRARIES
# The same corner and files as the power ratios, so that the groups add up to their total.
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "SS"}]
if {$corner ni {SS TT}} {
  error "power_breakdown: POWER_CORNER is $corner, not SS or TT"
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
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]
    || ![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
  error "power_breakdown: cannot read the activity annotation report"
}
if {$annotated < 0.95 * ($annotated + $unannotated)} {
  error "power_breakdown: activity on fewer than 95% of the pins"
}

# CLOCK NETWORK
# The trace starts at the clock sources of the constraints and goes forward through buffers and
# inverters. Past an ICG output every buffer and register counts as gated, and keeps the name of
# the nearest ICG above it.
set register_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set latch_clock_pins {}
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set latch_clock_pins [get_full_name $pin] 1
}

set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    # The source is a port, whose net is found by its name, since get_nets -of_objects gives none.
    foreach net [get_nets -quiet [get_full_name $source]] {
      lappend queue [list $net ""]
    }
  }
}

array set class {}
array set gate_of {}
set traced_nets {}
set other_loads {}
while {[llength $queue] > 0} {
  lassign [lindex $queue end] net gate
  set queue [lreplace $queue end end]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $traced_nets $net_name]} {
    continue
  }
  dict set traced_nets $net_name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set pin_name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set cell [get_lib_cells -of_objects $instance]
    set output [get_pins -quiet -of_objects $instance -filter "direction==output"]
    if {$gate ne ""} {
      set gate_of($name) $gate
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set class($name) [expr {$gate ne "" ? "clock_gated" : "clock_root"}]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_memory]} {
          set class($name) clock_macro
        }
      }
      lappend queue [list [get_nets -quiet -of_objects $output] $gate]
    } elseif {[string match ICG* [get_property $instance ref_name]] && [get_property $pin lib_pin_name] eq "CLK"} {
      set class($name) icg
      set gate_of($name) $name
      lappend queue [list [get_nets -quiet -of_objects $output] $name]
    } elseif {[dict exists $register_clock_pins $pin_name]} {
      set class($name) [expr {$gate ne "" ? "register_gated" : "register_ungated"}]
    } elseif {[dict exists $latch_clock_pins $pin_name]} {
      set class($name) latch
    } elseif {![get_property $cell is_memory]} {
      dict incr other_loads "[get_property $instance ref_name]/[get_property $pin lib_pin_name]"
    }
  }
}
puts "power_breakdown: [dict size $traced_nets] clock nets traced"
dict for {load count} $other_loads {
  puts "power_breakdown: clock net drives $load $count times, counted by its own class"
}

# GATE ACTIVITY
# The share of clock edges that a gate passes is the toggle density of its output over that of
# its clock pin, both from the VCD.
array set gate_open {}
foreach name [array names class] {
  if {$class($name) ne "icg"} {
    continue
  }
  set clock_density [lindex [get_property [get_pins $name/CLK] activity] 0]
  set gated_density [lindex [get_property [get_pins $name/GCLK] activity] 0]
  set gate_open($name) [expr {$clock_density > 0.0 ? $gated_density / $clock_density : 0.0}]
}

proc open_bucket {share} {
  if {$share < 0.01} {
    return "closed, under 1%"
  } elseif {$share < 0.5} {
    return "open 1% to 50%"
  } elseif {$share < 0.99} {
    return "open 50% to 99%"
  }
  return "open, 99% or more"
}

# INSTANCE POWER
set scene [sta::cmd_scene]
set classes {clock_root clock_macro clock_gated icg register_ungated register_gated register_untraced latch combinational}
set instance_file ""
if {[info exists ::env(BREAKDOWN_INSTANCES)] && $::env(BREAKDOWN_INSTANCES) ne ""} {
  set instance_file [open $::env(BREAKDOWN_INSTANCES) w]
}

proc add_power {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0.0 0.0 0.0 0}
  }
  lassign [dict get $sums $key] internal switching leakage count
  lassign $values add_internal add_switching add_leakage
  dict set sums $key [list [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
    [expr {$leakage + $add_leakage}] [expr {$count + 1}]]
}

set by_class {}
set by_unit {}
set by_flavour {}
set by_class_flavour {}
set by_gate_activity {}
set by_open_unit {}
set macro_power {}
set register_names {}
foreach instance [all_registers -cells -edge_triggered] {
  dict set register_names [get_full_name $instance] 1
}
set latches {}
foreach instance [all_registers -cells -level_sensitive] {
  dict set latches [get_full_name $instance] 1
}

foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set values [lrange [sta::instance_power $instance $scene] 0 2]
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    add_power macro_power $master $values
    continue
  }

  if {[info exists class($name)]} {
    set group $class($name)
  } elseif {[dict exists $register_names $name]} {
    set group register_untraced
  } elseif {[dict exists $latches $name]} {
    set group latch
  } else {
    set group combinational
  }

  # Cells at the top get their unit from the name that the flow stage gave them.
  set unit dws_top
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)\.} $name -> prefix]} {
    set unit $prefix
  } elseif {[string match clkbuf_* $name]} {
    set unit clock_buffers
  } elseif {[string match hold* $name]} {
    set unit hold_buffers
  } elseif {[regexp {^(rebuffer|remap|load_slew|split|wire)} $name]} {
    set unit repair_buffers
  } elseif {[regexp {^(input|output)\d} $name]} {
    set unit port_buffers
  } elseif {[string match scan_* $name]} {
    set unit scan_ports
  }

  if {![regexp {_(R|L|SL)$} $master -> flavour]} {
    set flavour other
  }
  add_power by_class $group $values
  add_power by_unit $unit $values
  add_power by_flavour $flavour $values
  add_power by_class_flavour "$group $flavour" $values
  set gate ""
  set open ""
  if {[info exists gate_of($name)]} {
    set gate $gate_of($name)
    set open [format %.4f $gate_open($gate)]
    add_power by_gate_activity "[open_bucket $open] $group" $values
    if {$open >= 0.5} {
      add_power by_open_unit "$unit $group" $values
    }
  }
  if {$instance_file ne ""} {
    puts $instance_file [format "%s %s %s %s %s %s %s %.6e %.6e %.6e" $name $master $group $unit $flavour \
      [expr {$gate eq "" ? "-" : $gate}] [expr {$open eq "" ? "-" : $open}] {*}$values]
  }
}
if {$instance_file ne ""} {
  close $instance_file
}

# DESIGN TOTAL
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> total]} {
    error "power_breakdown: no $group line in the power report"
  }
  dict set design $group [expr {1000.0 * $total}]
}
set standard_mw [expr {[dict get $design Total] - [dict get $design Macro] - [dict get $design Pad]}]
set sum_mw 0.0
dict for {group values} $by_class {
  set sum_mw [expr {$sum_mw + 1000.0 * ([lindex $values 0] + [lindex $values 1] + [lindex $values 2])}]
}

# TABLES
proc write_table {channel title sums order standard_mw} {
  puts $channel $title
  puts $channel [format "%-40s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
  foreach key $order {
    if {![dict exists $sums $key]} {
      continue
    }
    lassign [dict get $sums $key] internal switching leakage count
    set total [expr {$internal + $switching + $leakage}]
    puts $channel [format "%-40s %7d %10.4f %10.4f %10.4f %10.4f %6.1f%%" $key $count [expr {1000.0 * $internal}] \
      [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $total}] \
      [expr {100.0 * 1000.0 * $total / $standard_mw}]]
  }
  puts $channel ""
}

proc by_total {sums} {
  set rows {}
  dict for {key values} $sums {
    lappend rows [list $key [expr {[lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]]
  }
  return [lmap row [lsort -real -decreasing -index 1 $rows] {lindex $row 0}]
}

set result [open $::env(BREAKDOWN_RESULT) w]
puts $result "vcd $::env(POWER_VCD)"
puts $result [format "standard_mw %.6f" $standard_mw]
puts $result [format "groups_mw %.6f" $sum_mw]
puts $result [format "macro_mw %.6f" [dict get $design Macro]]
foreach group {Sequential Combinational Clock} {
  puts $result [format "report_%s_mw %.6f" [string tolower $group] [dict get $design $group]]
}
puts $result "power in mW at $corner, share of the standard-cell total"
puts $result ""
write_table $result "BY CLASS" $by_class $classes $standard_mw

set class_flavours {}
foreach group $classes {
  foreach flavour {R L SL other} {
    lappend class_flavours "$group $flavour"
  }
}
write_table $result "BY CLASS AND FLAVOUR" $by_class_flavour $class_flavours $standard_mw
write_table $result "BY FLAVOUR" $by_flavour {R L SL other} $standard_mw

set gate_rows {}
foreach bucket {"closed, under 1%" "open 1% to 50%" "open 50% to 99%" "open, 99% or more"} {
  foreach group {icg clock_gated register_gated latch} {
    lappend gate_rows "$bucket $group"
  }
}
write_table $result "BEHIND ICGS BY THE SHARE OF EDGES THE GATE PASSES" $by_gate_activity $gate_rows $standard_mw
write_table $result "BEHIND ICGS OPEN IN HALF THE CYCLES OR MORE, BY UNIT" $by_open_unit [by_total $by_open_unit] $standard_mw
write_table $result "BY UNIT" $by_unit [by_total $by_unit] $standard_mw
write_table $result "MACROS" $macro_power [by_total $macro_power] $standard_mw
close $result

# CHECK
# Every standard cell falls in exactly one class, and each class in one group of the report. The
# report's total line comes out below the sum of its own groups (0.09% on a full-load run), so the
# classes are held to the groups, and the total is only shown beside them.
set report_groups {Clock {clock_root clock_macro clock_gated icg} Sequential {register_ungated register_gated
  register_untraced latch} Combinational {combinational}}
dict for {report_group members} $report_groups {
  set group_mw 0.0
  foreach group $members {
    if {[dict exists $by_class $group]} {
      lassign [dict get $by_class $group] internal switching leakage
      set group_mw [expr {$group_mw + 1000.0 * ($internal + $switching + $leakage)}]
    }
  }
  set report_mw [dict get $design $report_group]
  puts [format "power_breakdown: %-13s %.6f mW in the classes, %.6f mW in the report" $report_group $group_mw $report_mw]
  if {abs($group_mw - $report_mw) > 1e-4 * $standard_mw} {
    error "power_breakdown: the classes of $report_group do not add up to the report's figure"
  }
}
puts [format "power_breakdown: %.6f mW in the classes, %.6f mW from the report's total less macros and pads" \
  $sum_mw $standard_mw]
