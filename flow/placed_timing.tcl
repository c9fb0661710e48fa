source flow/load.tcl
open_stage $build_dir/2_place.odb
require_file $sdc_file
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set out [open $reports/placed_summary.txt w]
puts $out "wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $out "tns_ns [format %.4f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $out "hold_wns_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
close $out

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area > $reports/placed_area.txt
report_clock_min_period >> $reports/placed_summary.txt
