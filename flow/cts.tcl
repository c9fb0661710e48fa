source flow/load.tcl
source flow/corners.tcl

set input_db [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/3_scan.odb"}]
set output_db [expr {[info exists ::env(CTS_OUTPUT)] ? $::env(CTS_OUTPUT) : "$build_dir/4_cts.odb"}]

open_stage_corners $input_db {SS FF}
require_file $sdc_file
read_sdc $sdc_file
set_stage_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREE
# Each macro's clock comes from a clock gate of its own, which the tree balances like any other.
set block [ord::get_db_block]
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_inverters -apply_ndr none

# TRUNK RULE
# The tree builder's own rule widens only the spacing, and timing repair can stop on it with
# ODB-0445 (sign-off closing notes, "Every kit"). The trunk, the source net and the nets of the
# two buffer stages under it, gets a rule of double width and spacing instead.
proc clock_buffer_outputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
    }
  }
  return $found
}

create_ndr -name clock_trunk -width *2 -spacing *2
set clock_source [$block findNet clk_core]
set trunk [list $clock_source]
set level [list $clock_source]
foreach stage {1 2} {
  set level [concat {*}[lmap net $level { clock_buffer_outputs $net }]]
  lappend trunk {*}$level
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets on clock_trunk: [llength $trunk]"

# The tree is evened out once more by skew alone: judged by slack, the rounds were taken back.
repair_clock_tree -max_skew $clock_max_skew -no_timing -rounds 4
detailed_placement

report_clock_latency -digits 1

# TIMING REPAIR
# Port budgets count from the mean register arrival once the tree is built, so the SDC is read again,
# with the test modes beside it.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_mode_slack

repair_timing -setup -max_passes 10
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_mode_slack
report_tns -digits 1
report_design_area
write_db $output_db
