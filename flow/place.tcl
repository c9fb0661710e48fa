source flow/load.tcl
open_stage $build_dir/1_floorplan.odb
require_file $sdc_file
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
# Setup repair runs while the test inputs still hold their functional values. With them free it
# worked on test-mode paths that func never times and left WNS at -455 ps (second placement
# record); held, it closed the functional paths.
estimate_parasitics -placement
buffer_ports
# Each port net keeps its buffer as its only load or driver through every later repair: a
# rebuffering of trst_n's net once joined a reset pin straight to the port, which sign-off's
# electrical check fails. Nets that got no buffer here (the clocks, and the test inputs under
# case analysis, whose tree comes below) stay free.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_nets_held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
    incr port_nets_held
  }
}
puts "PORT BUFFERS $port_nets_held port nets held with their buffers"
repair_design
repair_timing -setup -max_passes 10

# The second design repair sees the test inputs free, so that scan_en gets its buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $build_dir/2_place.odb
write_def $build_dir/placed.def
