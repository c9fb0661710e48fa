source flow/load.tcl
source flow/corners.tcl

# One mode a session. The port budgets of the mode's constraints count from the routed tree's mean
# register arrival, so they are read on the extracted layout and written out as plain numbers.
set mode $::env(VIEW_MODE)
open_stage_corners $build_dir/final.odb {SS}
set_stage_parasitics
require_file $build_dir/final.spef
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set mode_sdc constraints/dws_$mode.sdc
require_file $mode_sdc
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

set views $build_dir/views
file mkdir $views
write_sdc -digits 4 $views/dws_$mode.sdc
