source flow/load.tcl
source flow/corners.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
open_stage_corners $build_dir/final.odb [list $corner]
set views $build_dir/views
file mkdir $views

# TIMING MODEL
# The model counts a port's driving cell into every arc, so the functional constraints are read
# without their drivers; the integrator's own drivers then count once.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
set_stage_parasitics
require_file $build_dir/final.spef
read_spef $build_dir/final.spef
write_timing_model -library_name dws_[string tolower $corner] $views/dws_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dws.lef
  write_verilog -include_pwr_gnd $views/dws_pg.v
}
