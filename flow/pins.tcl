# PINS
suppress_message PPL 70

# Pin order comes from the committed lists; each edge segment spreads its pins evenly on the
# routing tracks of its layer.
proc read_pin_list {edge} {
  set path flow/pins_$edge.txt
  require_file $path
  set pins {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend pins $line
    }
  }
  close $file
  return $pins
}

proc track_positions {count low high offset pitch} {
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} {
    error "$count pins do not fit on $tracks tracks between $low and $high"
  }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {$first + int(($i + 0.5) * $tracks / $count)}]
    lappend positions [expr {$offset + $track * $pitch}]
  }
  return $positions
}

proc place_segment {pins layer edge low high} {
  global die_width
  if {[llength $pins] == 0} {
    return
  }
  # M4 rows and M5 columns share a 48-nm pitch from a 12-nm offset
  foreach pin $pins position [track_positions [llength $pins] $low $high 0.012 0.048] {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}

# West: completion in the south third, ingress above it
set west [read_pin_list west]
set completion [lsearch -all -inline -glob $west cpl_*]
set ingress [lsearch -all -inline -glob $west in_*]
if {[llength $completion] + [llength $ingress] != [llength $west]} {
  error "west pins other than cpl_ and in_"
}
set third [expr {$core_y0 + ($core_y1 - $core_y0) / 3.0}]
place_segment $completion $pin_layer_side west [expr {$core_y0 + 1}] [expr {$third - 1}]
place_segment $ingress $pin_layer_side west [expr {$third + 1}] [expr {$core_y1 - 1}]

# East: data and mask level with their slice, control below the buffer columns
proc line_slice {pin} {
  if {[regexp {^fab_dat_data\[(\d+)\]$} $pin -> bit]} {
    return [expr {(80 * ($bit / 64) + $bit % 64) / 64}]
  }
  if {[regexp {^fab_dat_mask\[(\d+)\]$} $pin -> bit]} {
    return [expr {(80 * ($bit / 8) + 64 + $bit % 8) / 64}]
  }
  return -1
}
set segments {}
foreach pin [read_pin_list east] {
  dict lappend segments [line_slice $pin] $pin
}
place_segment [dict get $segments -1] $pin_layer_side east [expr {$core_y0 + 1}] [expr {$column_bottom - 1}]
for {set slice 0} {$slice < 10} {incr slice} {
  set low [expr {$column_bottom + $slice * $slice_pitch}]
  place_segment [dict get $segments $slice] $pin_layer_side east [expr {$low + 0.5}] [expr {$low + $ram_height - 0.5}]
}

# South: clock and resets within reach of the southwest corner, the rest spread along the edge
set south [read_pin_list south]
if {[lindex $south 0] ne "clk_core"} {
  error "clk_core must lead the south pin list"
}
place_segment [lrange $south 0 3] $pin_layer_south south 2.0 [expr {2.0 + $clock_corner_reach}]
place_segment [lrange $south 4 end] $pin_layer_south south 10.0 [expr {$die_width - 10.0}]

set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed_pins
  }
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "only $placed_pins of [llength [$block getBTerms]] ports have a pin"
}
