source flow/load.tcl
source flow/corners.tcl

# INPUTS
set corner $::env(CORNER)
set database $::env(DATABASE)
set spef $::env(SPEF)
set model_path $::env(MODEL)
foreach path [list $database $spef $model_path] {
  require_file $path
}

# ROUTED DESIGN
# Loaded as the model was written: one corner, the functional constraints without their drivers.
open_stage_corners $database [list $corner]
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
set_stage_parasitics
read_spef $spef

# LIBERTY READER
# A group is {group TYPE ARGUMENTS STATEMENTS}, and the other statements are
# {attribute NAME VALUE} and {complex NAME ARGUMENTS}.
proc liberty_fault {message} {
  set context [lrange $::tokens [expr {$::at - 4}] [expr {$::at + 4}]]
  error "$::model_path: $message, at token $::at of [llength $::tokens]: $context"
}

proc unquote {token} {
  if {[string index $token 0] eq "\""} {
    return [string range $token 1 end-1]
  }
  return $token
}

proc liberty_statements {inside} {
  set statements {}
  set count [llength $::tokens]
  while {$::at < $count} {
    set name [lindex $::tokens $::at]
    set mark [lindex $::tokens $::at+1]
    if {$name eq "\}"} {
      if {!$inside} { liberty_fault "unmatched brace" }
      incr ::at
      return $statements
    }
    if {$name in {( ) \{ : ; ,}} { liberty_fault "statement starts with '$name'" }
    if {$mark eq ":"} {
      if {[lindex $::tokens $::at+3] ne ";"} { liberty_fault "attribute $name is not one value" }
      lappend statements [list attribute $name [unquote [lindex $::tokens $::at+2]]]
      incr ::at 4
      continue
    }
    if {$mark ne "("} { liberty_fault "no ':' or '(' after $name" }
    incr ::at 2
    set arguments {}
    while {[set token [lindex $::tokens $::at]] ne ")"} {
      if {$::at >= $count || $token in {( \{ \} : ;}} { liberty_fault "bad argument list of $name" }
      if {$token ne ","} { lappend arguments [unquote $token] }
      incr ::at
    }
    incr ::at
    switch -- [lindex $::tokens $::at] {
      "\{" {
        incr ::at
        lappend statements [list group $name $arguments [liberty_statements 1]]
      }
      ";" {
        incr ::at
        lappend statements [list complex $name $arguments]
      }
      default { liberty_fault "no ';' or group after $name (...)" }
    }
  }
  if {$inside} { liberty_fault "file ends inside a group" }
  return $statements
}

proc parse_liberty {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\r?\n} $text " " text
  set pattern {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]}
  set ::tokens [regexp -all -inline $pattern $text]
  regsub -all $pattern $text "" rest
  if {[string trim $rest] ne ""} {
    error "$path: characters outside any token: [string range [string trim $rest] 0 40]"
  }
  set ::at 0
  return [liberty_statements 0]
}

# Statements of one kind and name
proc statements_of {statements kind name} {
  set found {}
  foreach statement $statements {
    if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} {
      lappend found $statement
    }
  }
  return $found
}

proc attribute_of {statements name {default ""}} {
  set found [statements_of $statements attribute $name]
  if {![llength $found]} { return $default }
  return [lindex $found end 2]
}

proc numbers {text} {
  set values [split [string map {" " ""} $text] ","]
  foreach value $values {
    if {![string is double -strict $value]} { error "$::model_path: '$value' is not a number" }
  }
  return $values
}

# {variables {..} indices {{..} ..} values {{row} ..}} of a table group
proc table_of {group templates} {
  lassign $group - type arguments statements
  set template [lindex $arguments 0]
  set rows [lmap row [lindex [statements_of $statements complex values] 0 2] { numbers $row }]
  if {$template eq "scalar"} {
    set table [dict create variables {} indices {}]
  } elseif {[dict exists $templates $template]} {
    set table [dict get $templates $template]
  } else {
    error "$::model_path: table $type uses the unknown template $template"
  }
  set indices [dict get $table indices]
  foreach position {1 2} {
    set own [statements_of $statements complex index_$position]
    if {[llength $own]} { lset indices [expr {$position - 1}] [numbers [lindex $own 0 2 0]] }
  }
  set shape [lmap axis $indices { llength $axis }]
  if {![llength $shape]} { set shape {1 1} } elseif {[llength $shape] == 1} { set shape [list 1 [lindex $shape 0]] }
  if {[llength $rows] != [lindex $shape 0] || [lsort -unique [lmap row $rows { llength $row }]] ne [lindex $shape 1]} {
    error "$::model_path: table $type ($template) does not match its axes $shape"
  }
  dict set table indices $indices
  dict set table values $rows
  return $table
}

# Piecewise-linear along one axis, extrapolated from the end segments as the timer does.
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return [lindex $values 0] }
  set low 0
  while {$low < $last - 1 && $x > [lindex $axis $low+1]} { incr low }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis $low+1]
  set y0 [lindex $values $low]
  set y1 [lindex $values $low+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc table_value {table conditions} {
  set variables [dict get $table variables]
  set indices [dict get $table indices]
  set rows [dict get $table values]
  foreach variable $variables {
    if {![dict exists $conditions $variable]} { error "$::model_path: no condition for table variable $variable" }
  }
  switch [llength $variables] {
    0 { return [lindex $rows 0 0] }
    1 { return [interpolate [lindex $indices 0] [lindex $rows 0] [dict get $conditions [lindex $variables 0]]] }
    2 {
      set across [lmap row $rows { interpolate [lindex $indices 1] $row [dict get $conditions [lindex $variables 1]] }]
      return [interpolate [lindex $indices 0] $across [dict get $conditions [lindex $variables 0]]]
    }
  }
  error "$::model_path: table with variables $variables"
}

# MODEL
set library [parse_liberty $model_path]
if {[llength $library] != 1 || [lindex $library 0 1] ne "library"} {
  error "$model_path: one library group expected"
}
set library [lindex $library 0 3]
set time_units {1ps 1.0 10ps 10.0 100ps 100.0 1ns 1000.0}
set time_unit [attribute_of $library time_unit]
lassign [lindex [statements_of $library complex capacitive_load_unit] 0 2] amount unit
if {![dict exists $time_units $time_unit] || [string tolower $unit] ni {ff pf} || ![string is double -strict $amount]} {
  error "$model_path: units '$time_unit' and '$amount $unit' are not read"
}
set time_scale [dict get $time_units $time_unit]
set capacitance_scale [expr {$amount * ([string tolower $unit] eq "pf" ? 1000.0 : 1.0)}]

set templates {}
foreach group [statements_of $library group lu_table_template] {
  lassign $group - - arguments statements
  set variables {}
  set indices {}
  foreach position {1 2 3} {
    set variable [attribute_of $statements variable_$position]
    if {$variable eq ""} break
    lappend variables $variable
    lappend indices [numbers [lindex [statements_of $statements complex index_$position] 0 2 0]]
  }
  dict set templates [lindex $arguments 0] [dict create variables $variables indices $indices]
}

set cells [statements_of $library group cell]
if {[llength $cells] != 1} {
  error "$model_path: one cell expected, found [llength $cells]"
}
set pin_groups {}
set model_supplies {}
foreach group [lindex $cells 0 3] {
  switch -- [lindex $group 1] {
    pin { lappend pin_groups $group }
    bus { lappend pin_groups {*}[statements_of [lindex $group 3] group pin] }
    pg_pin { lappend model_supplies {*}[lindex $group 2] }
  }
}

# {pin {direction D clock 0|1 capacitance {rise {min max} fall {min max}} arcs {{related type tables} ..}}}
set model_pins {}
foreach group $pin_groups {
  lassign $group - - names statements
  set own [attribute_of $statements capacitance 0]
  set capacitance {}
  foreach edge {rise fall} {
    set value [attribute_of $statements ${edge}_capacitance $own]
    set range [lindex [statements_of $statements complex ${edge}_capacitance_range] 0 2]
    dict set capacitance $edge [expr {[llength $range] == 2 ? $range : [list $value $value]}]
  }
  set arcs {}
  foreach timing [statements_of $statements group timing] {
    set arc_statements [lindex $timing 3]
    if {[attribute_of $arc_statements when] ne ""} {
      error "$model_path: pin $names has a conditional arc, which the comparison can't time"
    }
    set tables {}
    foreach table_group [lsearch -all -inline -index 0 $arc_statements group] {
      dict set tables [lindex $table_group 1] [table_of $table_group $templates]
    }
    lappend arcs [list [attribute_of $arc_statements related_pin] [attribute_of $arc_statements timing_type] $tables]
  }
  foreach name $names {
    dict set model_pins $name [dict create direction [attribute_of $statements direction] \
      clock [expr {[attribute_of $statements clock false] eq "true"}] capacitance $capacitance arcs $arcs]
  }
}
puts "model $model_path: [dict size $model_pins] pins"

# DERATES
# The timer derates a model's delay arcs by the global cell factors, and leaves its checks as
# written. The factors are read back from the constraints as the session holds them.
set derate [dict create early,rise 1.0 early,fall 1.0 late,rise 1.0 late,fall 1.0]
set channel [file tempfile sdc_copy]
close $channel
write_sdc $sdc_copy
set channel [open $sdc_copy]
set derate_lines [lsearch -all -inline [split [read $channel] "\n"] set_timing_derate*]
close $channel
file delete $sdc_copy
foreach line $derate_lines {
  set words [regexp -all -inline {\S+} $line]
  if {![string is double -strict [lindex $words end]]} continue
  if {"-cell_check" in $words} { error "timing check derates are set, which the comparison doesn't apply" }
  if {"-net_delay" in $words && "-cell_delay" ni $words} continue
  if {"-clock" in $words && "-data" ni $words} continue
  foreach side {early late} {
    foreach edge {rise fall} {
      set other [dict get {rise -fall fall -rise} $edge]
      if {"-$side" in $words && $other ni $words} { dict set derate $side,$edge [lindex $words end] }
    }
  }
}
puts "cell delay derates: $derate"

# ROUTED FIGURES
# Each figure is in ps and makes the slack zero at the port. Setup is the data delay from the port,
# less the capture clock's arrival, plus the check, and hold is the reverse. An output's figure is
# its arrival after the launching clock edge.
proc picoseconds {seconds} { expr {$seconds * 1e12} }

proc keep {figures_name key value side} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key] || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

set path_limit 200000
set routed {}
set faults {}
set design_ports {}
set design_supplies {}
set clock_ports {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[$pin is_pwr_gnd]} {
    lappend design_supplies [get_full_name $port]
    continue
  }
  lappend design_ports [get_full_name $port]
  if {[sta::is_clock_src $pin]} { lappend clock_ports [get_full_name $port] }
}

# The model's arcs name the clock's port.
proc clock_port {clock} {
  join [lmap source [get_property $clock sources] { get_full_name $source }]
}

# Inputs, one port edge at a time
set check_kinds {setup setup recovery setup "clock gating setup" setup hold hold removal hold "clock gating hold" hold}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count $path_limit -endpoint_path_count 1]
      if {[llength $ends] >= $path_limit} { error "$name: more than $path_limit endpoints" }
      foreach end $ends {
        set role [$end check_role]
        if {$role in {"output setup" "output hold"}} {
          lappend faults "$name reaches output [get_full_name [$end pin]], and the model's combinational arcs are not compared"
          continue
        }
        if {![dict exists $check_kinds $role] || [$end target_clk] eq "NULL"} {
          lappend faults "$name reaches [get_full_name [$end pin]] by a $role check without a clock edge, which the model can't hold"
          continue
        }
        set kind [dict get $check_kinds $role]
        set path [$end path]
        set delay [picoseconds [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set latency [picoseconds [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
        set check [picoseconds [expr {[$end margin] - [$end crpr]}]]
        set figure [expr {$kind eq "setup" ? $delay - $latency + $check : $latency + $check - $delay}]
        set clock_edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
        keep routed [list $name [clock_port [$end target_clk]] $clock_edge $kind $edge] $figure max
      }
    }
  }
}

# Outputs, for each launching clock edge. Without reconvergence credit every path to a port has
# the same required time, so the worst slack is the latest (or earliest) arrival.
sta::set_crpr_enabled 0
set outputs [get_ports -filter "direction == output" *]
foreach clock [all_clocks] {
  lassign [$clock waveform] rise_time fall_time
  foreach clock_edge {rise fall} {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${clock_edge}_from $clock -${edge}_to $outputs -path_delay $side \
          -group_path_count $path_limit -endpoint_path_count 1]
        foreach end $ends {
          set name [get_full_name [$end pin]]
          set start [get_property $end startpoint]
          if {[$start is_top_level_port]} {
            lappend faults "$name is reached from input [get_full_name $start], and the model's combinational arcs are not compared"
            continue
          }
          set arrival [picoseconds [expr {[[$end path] arrival] - [set ${clock_edge}_time]}]]
          keep routed [list $name [clock_port $clock] $clock_edge delay_$side $edge] $arrival $side
        }
      }
    }
  }
}
sta::set_crpr_enabled 1

# PORTS
set model_ports [lsort -dictionary [dict keys $model_pins]]
foreach name $design_ports {
  if {$name ni $model_ports} { lappend faults "port $name of the design is no pin of the model" }
}
foreach name $model_ports {
  if {$name ni $design_ports} { lappend faults "pin $name of the model is no port of the design" }
}
if {[lsort $design_supplies] ne [lsort $model_supplies]} {
  lappend faults "supply ports [lsort $design_supplies] of the design and [lsort $model_supplies] of the model differ"
}
set model_clocks {}
foreach name $model_ports {
  if {[dict get $model_pins $name clock]} { lappend model_clocks $name }
}
if {[lsort $model_clocks] ne [lsort $clock_ports]} {
  lappend faults "clock ports [lsort $clock_ports] of the design and clock pins [lsort $model_clocks] of the model differ"
}

# MODEL FIGURES
# Each arc is read at the routed design's own port and clock slews, and an output at the load
# that the timer gives the model's pin under the same set_load: the port's load plus the pin's
# capacitance, which the model sets to the port net's own.
proc port_slew {name edge side} {
  get_property [get_ports $name] slew_${side}_$edge
}

set modelled {}
set skipped_arcs 0
dict for {name pin} $model_pins {
  if {$name ni $design_ports} continue
  foreach arc [dict get $pin arcs] {
    lassign $arc related type tables
    if {$type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
      incr skipped_arcs
      continue
    }
    if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$|^(rising|falling)_edge$} $type -> check check_edge launch_edge]} {
      error "$model_path: pin $name has an arc of type '$type' from $related, which the comparison can't read"
    }
    if {$related ni $clock_ports} {
      error "$model_path: pin $name has an arc from '$related', which is no clock port of the design"
    }
    set clock_edge [dict get {rising rise falling fall} [expr {$check ne "" ? $check_edge : $launch_edge}]]
    set expected [expr {$check ne "" ? {rise_constraint fall_constraint} : {cell_rise cell_fall}}]
    set found [dict keys [dict filter $tables key {*}$expected]]
    foreach table_name [dict keys $tables] {
      if {$table_name ni $expected && $table_name ni {rise_transition fall_transition}} {
        error "$model_path: pin $name, arc $type from $related, has a table $table_name"
      }
    }
    if {![llength $found]} {
      error "$model_path: pin $name, arc $type from $related, has none of the tables $expected"
    }
    foreach edge {rise fall} table_name $expected {
      if {![dict exists $tables $table_name]} continue
      set table [dict get $tables $table_name]
      if {$check ne ""} {
        set kind [dict get {setup setup recovery setup hold hold removal hold} $check]
        set data_side [expr {$kind eq "setup" ? "max" : "min"}]
        set clock_side [expr {$kind eq "setup" ? "min" : "max"}]
        set conditions [dict create \
          related_pin_transition [expr {[port_slew $related $clock_edge $clock_side] / $time_scale}] \
          constrained_pin_transition [expr {[port_slew $name $edge $data_side] / $time_scale}]]
        keep modelled [list $name $related $clock_edge $kind $edge] [expr {[table_value $table $conditions] * $time_scale}] max
        continue
      }
      foreach side {max min} {
        set index [expr {$side eq "max" ? 1 : 0}]
        set port [get_ports $name]
        set outside [expr {([sta::port_ext_pin_cap $port $side] + [sta::port_ext_wire_cap $port $side]) * 1e15 / $capacitance_scale}]
        set conditions [dict create \
          input_net_transition [expr {[port_slew $related $clock_edge $side] / $time_scale}] \
          total_output_net_capacitance [expr {$outside + [lindex [dict get $pin capacitance $edge] $index]}]]
        set factor [dict get $derate [expr {$side eq "max" ? "late" : "early"}],$edge]
        keep modelled [list $name $related $clock_edge delay_$side $edge] [expr {[table_value $table $conditions] * $time_scale * $factor}] $side
      }
    }
  }
}

# COMPARISON
set tolerance_ps 0.5
set tolerance_share 0.01
set line_format "%-24s %-8s %-10s %-9s %-9s %9s %9s %8s  %s"
puts [format $line_format port clock clock_edge kind port_edge model routed diff result]
set compared 0
set failed 0
set largest {}
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $routed] [dict keys $modelled]]]] {
  lassign $key name clock clock_edge kind edge
  set model_text -
  set routed_text -
  set difference_text -
  if {![dict exists $modelled $key]} {
    set result "FAIL (no arc in the model)"
    set routed_text [format %.2f [dict get $routed $key]]
  } elseif {![dict exists $routed $key]} {
    set result "FAIL (no path in the routed design)"
    set model_text [format %.2f [dict get $modelled $key]]
  } else {
    set model_value [dict get $modelled $key]
    set routed_value [dict get $routed $key]
    set difference [expr {$model_value - $routed_value}]
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($routed_value))}]
    set result [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
    lassign [list [format %.2f $model_value] [format %.2f $routed_value] [format %+.2f $difference]] model_text routed_text difference_text
    if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
      dict set largest $kind [list $difference "$name $clock $clock_edge $edge"]
    }
  }
  incr compared
  if {$result ne "pass"} { incr failed }
  puts [format $line_format $name $clock $clock_edge $kind $edge $model_text $routed_text $difference_text $result]
}
foreach fault $faults {
  puts "FAIL $fault"
}

# SUMMARY
dict for {kind pair} $largest {
  puts [format "largest %-9s difference %+.2f ps at %s" $kind {*}$pair]
}
set timed_ports [lsort -unique [lmap key [concat [dict keys $routed] [dict keys $modelled]] { lindex $key 0 }]]
set silent_ports 0
foreach name $design_ports {
  if {$name in $model_ports && $name ni $timed_ports && $name ni $clock_ports} { incr silent_ports }
}
puts "timing model $corner: $compared figures, [expr {$compared - $failed}] pass, $failed fail, [llength $faults] other faults;\
  $silent_ports ports without arcs on both sides, $skipped_arcs clock pin arcs not compared;\
  tolerance $tolerance_ps ps or [expr {$tolerance_share * 100}]%"
if {!$compared} {
  error "timing model $corner: nothing compared"
}
if {$failed || [llength $faults]} {
  error "timing model $corner: $failed figures and [llength $faults] other faults disagree with the routed design"
}
