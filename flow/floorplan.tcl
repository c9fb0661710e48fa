source flow/load.tcl

read_lefs
read_libraries
require_file $netlist
read_verilog $netlist
link_design dws

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Size the core for the scan netlist, since every swapped flop grows by the scan mux.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {flop scan} $scan_swap {
    if {[string match ${flop}_* $name]} {
      set scan_master [$db findMaster [string map [list $flop $scan] $name]]
      set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [[$inst getMaster] getWidth]) \
                             * [$scan_master getHeight] / $dbu / $dbu}]
    }
  }
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  # (w - 2m)(a w - 2m) = area / utilization, solved for the die width w
  set core_target [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
  set a $aspect_ratio
  set m $core_margin
  set b [expr {2.0 * $m * (1.0 + $a)}]
  set die_width [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
  set die_width [expr {[snap_near [expr {$die_width - 2 * $m}] $macro_step_x] + 2 * $m}]
  set die_height [expr {[snap_near [expr {$a * $die_width - 2 * $m}] $macro_grid] + 2 * $m}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "FLOORPLAN cells %.1f um2, scan growth %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $scan_growth $macro_area [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

source flow/macros.tcl
source flow/scan_swap.tcl
source flow/pins.tcl

# TAPS
# Rows cut here are the macros' keep-out: the placer sees no site inside the halo.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/pdn.tcl

write_db $build_dir/1_floorplan.odb
