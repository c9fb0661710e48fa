# BUFFER MACROS
# Macro pins are all on the left edge, so bank 0 is mirrored (MY) to face east and bank 1 stays
# R0 to face west: both sets of pins then open onto the channel between the two columns.
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend rams $inst }
    fakeregfile_64x64 { lappend regfiles $inst }
  }
}
if {[llength $rams] != 20 || [llength $regfiles] != 4} {
  error "expected 20 buffer and 4 join macros, found [llength $rams] and [llength $regfiles]"
}

lassign [macro_size [lindex $rams 0]] ram_width ram_height
set bank1_x [snap_down [expr {$core_x1 - $egress_strip - $ram_width}] $macro_step_x]
set bank0_x [snap_down [expr {$bank1_x - $bank_channel - $ram_width}] $macro_step_x]
# Slices stand a gap apart: rd_out[0] lies 0.048 um above a slice's bottom edge, beside its
# VSS pin, and the router reaches it only from below. Nine gaps make one macro grid step, so
# slice 0 keeps to the rows and every slice keeps its pins on M4 tracks.
set slice_pitch [expr {$ram_height + $slice_gap}]
set column_bottom [expr {$core_y1 - 10 * $ram_height - 9 * $slice_gap}]

set placed {}
foreach inst $rams {
  set name [$inst getName]
  if {![regexp {bank\D{0,2}(\d+)\D.*slice\D{0,2}(\d+)} $name -> bank slice]} {
    error "no bank and slice in the name of $name"
  }
  if {[dict exists $placed $bank,$slice] || $bank > 1 || $slice > 9} {
    error "buffer macro $name: bank $bank slice $slice is taken or out of range"
  }
  dict set placed $bank,$slice $name
  set y [expr {$column_bottom + $slice * $slice_pitch}]
  if {$bank == 0} {
    place_at $inst $bank0_x $y MY
  } else {
    place_at $inst $bank1_x $y R0
  }
}

# JOIN MACROS
# A column against the south edge, a strip away from the west edge so that the rows beside
# it stay wide enough for taps; pins face east into the join logic.
set ordered {}
foreach inst $regfiles {
  if {![regexp {u_join\..*?(\d+)} [$inst getName] -> index]} {
    error "no join index in the name of [$inst getName]"
  }
  lappend ordered [list $index $inst]
}
lassign [macro_size [lindex $regfiles 0]] regfile_width regfile_height
set join_x [snap_near [expr {$core_x0 + $join_west_strip}] $macro_step_x]
set y $core_y0
foreach entry [lsort -integer -index 0 $ordered] {
  place_at [lindex $entry 1] $join_x $y MY
  set y [expr {$y + ceil($regfile_height / $macro_grid - 1e-9) * $macro_grid}]
}

foreach inst [concat $rams $regfiles] {
  set box [$inst getBBox]
  puts [format "MACRO %-50s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
