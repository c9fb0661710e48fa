# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails reach the M9 straps by single-cut stacks, so the stacks block few M2 to M7 tracks
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -pitch [dict get $m9_strap pitch] \
  -offset [dict get $m9_strap offset]
add_pdn_connect -grid core -layers {M1 M9} -max_columns 1 -max_rows 1

# Macro M4 pins reach the same M9 straps through stacks over the macro. Each via array keeps to
# four cuts: across a whole 1.2 um strap the M7 pads broke the M7 width limit (0.64 um), and the
# five cuts of a 0.6 um strap gave M5 pads of 20 minimum widths, which the M5 width rule forbids.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $supply_cut_pitch -max_columns $macro_stack_cuts

pdngen

# M8 STRAPS
# The grid builder cannot lay horizontal M8 straps over horizontal rails: a strap hides the
# stacks of the other net's rails beneath it for the whole row. Each strap is therefore drawn
# here, narrow and centred on a rail of its own net, and cut where the other net's stacks rise.
set tech [$db getTech]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]
set m9 [$tech findLayer M9]

proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc via_stack_m8_pads {net} {
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getName] eq "M8"} {
            lappend pads [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
      }
    }
  }
  return $pads
}

# M8 to M9 vias of a net, each with the box around its cuts
proc v8_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set cuts {}
      foreach part [$box getViaBoxes] {
        if {[[$part getTechLayer] getName] eq "V8"} {
          lappend cuts $part
        }
      }
      if {[llength $cuts]} {
        set x0 [tcl::mathfunc::min {*}[lmap part $cuts {$part xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap part $cuts {$part yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap part $cuts {$part xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap part $cuts {$part yMax}]]
        lappend vias [list $box $x0 $y0 $x1 $y1]
      }
    }
  }
  return $vias
}

proc m8_m9_via {width height} {
  global block tech m8 v8 m9 supply_cut_pitch dbu
  set name m8_m9_${width}_${height}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut [expr {round(0.04 * $dbu)}]
  set pitch [expr {round($supply_cut_pitch * $dbu)}]
  set margin [expr {round(0.02 * $dbu)}]
  set columns [expr {($width - 2 * $margin - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * $margin - $cut) / $pitch + 1}]
  set params [odb::dbViaParams]
  $params setBottomLayer $m8
  $params setCutLayer $v8
  $params setTopLayer $m9
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setXBottomEnclosure [expr {($width - $columns * $pitch + $pitch - $cut) / 2}]
  $params setYBottomEnclosure [expr {($height - $rows * $pitch + $pitch - $cut) / 2}]
  $params setXTopEnclosure [expr {($width - $columns * $pitch + $pitch - $cut) / 2}]
  $params setYTopEnclosure [expr {($height - $rows * $pitch + $pitch - $cut) / 2}]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
  $via setViaParams $params
  return $via
}

set strap_width [expr {round([dict get $m8_strap width] * $dbu)}]
set strap_pitch [expr {round([dict get $m8_strap pitch] * $dbu)}]
set clearance [expr {round(0.05 * $dbu)}]
set core_box [$block getCoreArea]
set nets [list [$block findNet VSS] [$block findNet VDD]]
set m8_segments 0
set m8_vias 0
set v8_removed 0
foreach net $nets other [lreverse $nets] start [list 0 [expr {$strap_pitch / 2}]] {
  set rails {}
  foreach box [net_boxes $net [$tech findLayer M1]] {
    lappend rails [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
  set rails [lsort -integer -unique $rails]
  set blockers [concat [via_stack_m8_pads $other] [net_boxes $other $m8]]
  set own_pads [concat [via_stack_m8_pads $net] [net_boxes $net $m8]]
  set own_v8_vias [v8_vias $net]
  set straps [net_boxes $net $m9]
  set swire [lindex [$net getSWires] 0]

  set first [expr {[$core_box yMin] + round([dict get $m8_strap offset] * $dbu) + $start}]
  for {set target $first} {$target < [$core_box yMax]} {incr target $strap_pitch} {
    # centre on the nearest rail of this net
    set centre [lindex $rails 0]
    foreach rail $rails {
      if {abs($rail - $target) < abs($centre - $target)} {
        set centre $rail
      }
    }
    set y0 [expr {$centre - $strap_width / 2}]
    set y1 [expr {$y0 + $strap_width}]

    # A pad of this net that the strap would only partly cover stops the strap as well, since the
    # notch it leaves breaks the M8 step and spacing rules.
    set near $blockers
    foreach box $own_pads {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y0 || $by1 > $y1} {
        lappend near $box
      }
    }
    set cuts {}
    foreach box $near {
      lassign $box bx0 by0 bx1 by1
      if {$by1 + $clearance > $y0 && $by0 - $clearance < $y1} {
        lappend cuts [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
      }
    }
    set x [$core_box xMin]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend pieces [list $x $cx0]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < [$core_box xMax]} {
      lappend pieces [list $x [$core_box xMax]]
    }

    foreach piece $pieces {
      lassign $piece px0 px1
      set joined {}
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $px0 && $sx1 <= $px1 && $sy0 <= $y0 && $sy1 >= $y1} {
          lappend joined $strap
        }
      }
      if {[llength $joined] < 2} {
        continue
      }
      odb::dbSBox_create $swire $m8 $px0 $y0 $px1 $y1 STRIPE
      incr m8_segments
      foreach strap $joined {
        lassign $strap sx0 sy0 sx1 sy1
        # The array takes the place of the stacks' own V8 cuts at this crossing: both sets of
        # cuts together break the cut spacing, and the stacks still reach M9 through the strap.
        foreach entry $own_v8_vias {
          lassign $entry box cx0 cy0 cx1 cy1
          if {$cx1 > $sx0 && $cx0 < $sx1 && $cy1 > $y0 && $cy0 < $y1} {
            odb::dbSBox_destroy $box
            incr v8_removed
          }
        }
        set via [m8_m9_via [expr {$sx1 - $sx0}] $strap_width]
        odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] $centre STRIPE
        incr m8_vias
      }
    }
  }
}
puts "POWER $m8_segments M8 strap segments, $m8_vias M8 to M9 vias, $v8_removed stack vias merged"
