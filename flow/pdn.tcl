# POWER GRID
# M1 follow-pin rails under every row. Above the signal layers, VDD and VSS straps alternate in
# two meshes: upright straps on M8, 0.48 um wide and 0.75 um apart, so that a rail can rise to its
# net's M8 within 0.75 um of any rail end, and straps across on M9, 2 um wide (the technology's
# limit) and 3 um apart. The M8 straps stay under 0.5 um, from which width the technology asks
# 0.5 um of spacing along long runs; the M9 straps keep the 1 um that 2-um straps need. Each rail
# reaches the M8 straps by single-cut stacks, and each macro's M4 supply pins by stacks of four
# cuts; every crossing of an M8 and an M9 strap of one net has a full via array. M2 to M7 carry
# no supply strap.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m8_width [dict get $m8_strap width]
set m8_step [dict get $m8_strap step]
set m9_width [dict get $m9_strap width]
set m9_step [dict get $m9_strap step]

# The grid builder lays the rails and the upright straps with their stacks. It draws upright
# straps only on a layer whose preferred direction is upright, so they are drawn on M9 here and
# moved to M8 below, where the stacks then end.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m8_width -pitch [expr {2 * $m8_step}] \
  -spacing [expr {$m8_step - $m8_width}] -offset [dict get $m8_strap offset]
add_pdn_connect -grid core -layers {M1 M9} -max_columns 1 -max_rows 1

# Macro M4 pins reach the same straps through stacks over the macro. Each via array keeps to
# four cuts: across a whole 1.2 um strap the M7 pads broke the M7 width limit (0.64 um), and the
# five cuts of a 0.6 um strap gave M5 pads of 20 minimum widths, which the M5 width rule forbids.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $supply_cut_pitch -max_columns $macro_stack_cuts

pdngen

# STACK PADS ON M6
# The grid builder gives each single V5 cut 11 nm of M6 on every side and then fills the stack's
# M6 with a patch 54 nm tall. That is wider than an M6 wire, so it asks the wide spacing and takes
# three horizontal tracks at every stack. The V5 pads are drawn instead as the technology's own V5
# via draws them, long along M6 and as long as M6's minimum area asks, so that with the V6 pad
# above they form one rectangle one track tall, and the patches go.
set stack_vias 0
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getTopLayer] getName] ne "M6" || [$params getNumCutRows] != 1
      || [$params getNumCutCols] != 1} continue
  $params setXTopEnclosure 23
  $params setYTopEnclosure 0
  $via setViaParams $params
  incr stack_vias
}
set m6_patches 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"} {
        odb::dbSBox_destroy $box
        incr m6_patches
      }
    }
  }
}
puts "single-cut V5 vias redrawn: $stack_vias, M6 patches removed: $m6_patches"

set tech [$db getTech]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]
set m9 [$tech findLayer M9]
set core_box [$block getCoreArea]
set nets [list [$block findNet VDD] [$block findNet VSS]]

proc via_cut_layers {box} {
  set layers {}
  if {![$box isVia]} {
    return $layers
  }
  foreach part [$box getViaBoxes] {
    set layer [$part getTechLayer]
    if {[$layer getType] eq "CUT"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A stack is the set of vias that share one centre, with the pads that the grid builder adds to
# them for the minimum area rules.
proc rail_stacks {net} {
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        dict lappend stacks [box_centre $box] $box
      }
    }
  }
  return $stacks
}

# x extent of a stack's M8 shapes: via pads and the grid builder's fill
proc m8_extent {boxes} {
  set x0 ""
  set x1 ""
  foreach box $boxes {
    set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
    foreach part $parts {
      if {[[$part getTechLayer] getName] ne "M8"} {
        continue
      }
      if {$x0 eq "" || [$part xMin] < $x0} { set x0 [$part xMin] }
      if {$x1 eq "" || [$part xMax] > $x1} { set x1 [$part xMax] }
    }
  }
  list $x0 $x1
}

proc inside_strap {x0 x1 spans} {
  foreach span $spans {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set macro_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    set box [$inst getBBox]
    lappend macro_boxes [list $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_under {x y} {
  global macro_boxes
  foreach entry $macro_boxes {
    lassign $entry master x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $master
    }
  }
  return ""
}

# UPRIGHT STRAPS TO M8
# Every stack loses its top via (V8): the stacks end on the M8 strap that takes the M9 strap's
# place. A stack on one strap of a net in rail_stack_every is enough for the rails: the others
# are removed where the rail keeps at least one stack, so that the stacks block fewer signal
# tracks. A rail segment keeps its first and last stacks.
set upright {}
set stacks_removed 0
set macro_stacks_removed 0
set stacks_notched 0
foreach net $nets {
  set swire [lindex [$net getSWires] 0]
  set straps {}
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set stack_columns {}
  set strap_spans {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    lappend upright [list $net $x0 $y0 $x1 $y1]
    lappend stack_columns [expr {($x0 + $x1) / 2}]
    lappend strap_spans [list $x0 $x1]
  }
  set keep_column [dict create]
  set keep_macro_column [dict create]
  foreach column $stack_columns index [lsearch -all $stack_columns *] {
    dict set keep_column $column [expr {$index % $rail_stack_every == 0}]
    foreach {master every} $macro_stack_every {
      dict set keep_macro_column $master $column [expr {$index % $every == 0}]
    }
  }

  # rail segments of this net, by height: a stack belongs to the segment under its centre
  set segments [dict create]
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
        dict lappend segments [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set by_rail [dict create]
  dict for {centre boxes} [rail_stacks $net] {
    lassign $centre x y
    # A stack whose M8 pad reaches past the strap's edge, as at a rail's end or a macro's edge
    # where the crossing is only part of the strap, leaves a notch that breaks the M8 step rule:
    # it is removed.
    lassign [m8_extent $boxes] pad_x0 pad_x1
    if {$pad_x0 ne "" && ![inside_strap $pad_x0 $pad_x1 $strap_spans]} {
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      incr stacks_notched
      continue
    }
    set lowest ""
    set lower {}
    foreach box $boxes {
      set cuts [via_cut_layers $box]
      foreach layer $cuts {
        if {$lowest eq "" || $layer < $lowest} {
          set lowest $layer
        }
      }
      if {[lsearch $cuts V8] >= 0} {
        odb::dbSBox_destroy $box
      } else {
        lappend lower $box
      }
    }
    # Stacks from the rails start at V1, those from macro pins at V4. Over a buffer macro, a
    # stack on one strap of a net in two keeps the signal tracks on M5 to M7 open; the register
    # files, narrower and with twice the current, keep every stack (macro_stack_every).
    if {$lowest eq "V4"} {
      set master [macro_under $x $y]
      if {[dict exists $keep_macro_column $master $x] && ![dict get $keep_macro_column $master $x]} {
        foreach box $lower {
          odb::dbSBox_destroy $box
        }
        incr macro_stacks_removed
      }
      continue
    }
    if {$lowest ne "V1" || ![dict exists $segments $y]} {
      continue
    }
    foreach segment [dict get $segments $y] {
      lassign $segment sx0 sx1
      if {$x >= $sx0 && $x <= $sx1} {
        dict lappend by_rail [list $y $sx0] [list $x $lower]
        break
      }
    }
  }
  dict for {rail entries} $by_rail {
    # the first and last stack of a segment stay too, so that no rail end hangs far from one
    set entries [lsort -integer -index 0 $entries]
    set last [expr {[llength $entries] - 1}]
    set kept {}
    foreach entry $entries position [lsearch -all $entries *] {
      set column [lindex $entry 0]
      lappend kept [expr {$position == 0 || $position == $last ||
                          ([dict exists $keep_column $column] && [dict get $keep_column $column])}]
    }
    if {[lsearch $kept 1] < 0} {
      continue
    }
    foreach entry $entries keep $kept {
      if {!$keep} {
        foreach box [lindex $entry 1] {
          odb::dbSBox_destroy $box
        }
        incr stacks_removed
      }
    }
  }
}

# M9 STRAPS ACROSS, AND THE BLOCK'S SUPPLY PINS
set across {}
set first [expr {[$core_box yMin] + round([dict get $m9_strap offset] * $dbu)}]
set half [expr {round($m9_width * $dbu) / 2}]
set step [expr {round($m9_step * $dbu)}]
set index 0
for {set centre $first} {$centre + $half <= [$core_box yMax]} {incr centre $step} {
  set net [lindex $nets [expr {$index % 2}]]
  set swire [lindex [$net getSWires] 0]
  set y0 [expr {$centre - $half}]
  set y1 [expr {$centre + $half}]
  odb::dbSBox_create $swire $m9 [$core_box xMin] $y0 [$core_box xMax] $y1 STRIPE
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m9 [$core_box xMin] $y0 [$core_box xMax] $y1
  $pin setPlacementStatus FIRM
  lappend across [list $net $y0 $y1]
  incr index
}

# M8 TO M9 VIA ARRAYS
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

set v8_arrays 0
foreach strap $upright {
  lassign $strap net x0 sy0 x1 sy1
  set swire [lindex [$net getSWires] 0]
  foreach row $across {
    lassign $row row_net y0 y1
    if {$row_net ne $net || $y0 < $sy0 || $y1 > $sy1} {
      continue
    }
    set via [m8_m9_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr v8_arrays
  }
}
puts "POWER [llength $upright] M8 straps, [llength $across] M9 straps, $v8_arrays M8 to M9 via arrays,\
 $stacks_removed rail stacks and $macro_stacks_removed macro stacks left out,\
 $stacks_notched stacks at a strap's edge removed"
