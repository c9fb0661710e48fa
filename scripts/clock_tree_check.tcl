source flow/load.tcl
source flow/corners.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set database [setting CLOCK_CHECK_DB $build_dir/final.odb]
set report_file [setting CLOCK_CHECK_REPORT $build_dir/reports/clock_tree.txt]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 380]
set skew_limit [setting CLOCK_SKEW_LIMIT 60]
set corners {SS TT FF}

open_stage_corners $database $corners
require_file $sdc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_stage_parasitics
set_propagated_clock [all_clocks]
set spef [setting CLOCK_CHECK_SPEF ""]
if {$spef ne ""} {
  require_file $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# SINKS
# Every register clock pin, and every clock pin of a macro: the timer lists a register file under
# one of its two clocks only. Clock gates pass the clock on and are no sinks.
set sinks {}
set macro_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $macro_masters} continue
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set gate 1 }
  }
  if {!$gate} { lappend sinks $pin }
}
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
        incr macro_pins
      }
    }
  }
}
if {![llength $sinks]} { error "no register clock pin found in $database" }
if {!$macro_pins} { error "no macro clock pin among the sinks of $database" }

# ARRIVALS
# Late arrival of the clock's rising edge at each pin, source latency zero, derates included.
set failures {}
set lines {}
foreach corner [string tolower $corners] {
  set times {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found 0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq ""} continue
      if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
        lappend failures "$corner $name: unparsed arrival line '$line'"
        continue
      }
      if {$edge ne "^"} continue
      set late [expr {[string is double -strict $rise_late] ? $rise_late : $fall_late}]
      if {![string is double -strict $late]} continue
      incr found
      if {![dict exists $times $clock $name] || $late > [dict get $times $clock $name]} {
        dict set times $clock $name $late
      }
    }
    if {!$found} {
      lappend failures "$corner $name: no clock arrival in '[string trim $text]'"
    }
  }
  if {[set dump [setting CLOCK_CHECK_ARRIVALS ""]] ne ""} {
    # every sink's arrival, for a study of the tree: corner, clock, pin, ps
    set handle [open $dump.$corner w]
    dict for {clock arrivals} $times {
      dict for {name late} $arrivals { puts $handle "$corner $clock $name $late" }
    }
    close $handle
  }
  dict for {clock arrivals} $times {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ranked 0 1] first_pin first
    lassign [lrange $ranked end-1 end] last_pin last
    set skew [expr {$last - $first}]
    set verdict pass
    if {$last > $insertion_limit} {
      set verdict FAIL
      lappend failures "$corner $clock: insertion [format %.1f $last] ps at $last_pin over $insertion_limit"
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend failures "$corner $clock: skew [format %.1f $skew] ps over $skew_limit"
    }
    lappend lines [format "%-3s %-9s sinks %6d  insertion %6.1f .. %6.1f ps  skew %5.1f ps  %s" \
      [string toupper $corner] $clock [dict size $arrivals] $first $last $skew $verdict]
    lappend lines "    earliest $first_pin"
    lappend lines "    latest   $last_pin"
  }
}

# REPORT
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "database $database"
puts $out "limits: insertion $insertion_limit ps, skew $skew_limit ps; sinks [llength $sinks], of them $macro_pins macro pins"
foreach line $lines { puts $out $line }
foreach failure $failures { puts $out "FAIL $failure" }
puts $out [expr {[llength $failures] ? "clock tree check: FAIL" : "clock tree check: pass"}]
close $out
foreach line $lines { puts $line }
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
  error "clock tree check failed: [llength $failures] misses, see $report_file"
}
puts "clock tree check: pass"
