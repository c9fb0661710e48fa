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

# MACRO CLOCK PINS
# Left on the source, the macros would get a tree of their own, clocked well before the registers
# beside them. They come off the net here and go on the register tree once it stands.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    lappend macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "macro clock pins taken off their nets: [expr {[llength $macro_clock_pins] / 2}]"

# CLOCK TREE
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

# MACROS ON THE REGISTER TREE
# A macro clock pin loads 25 fF, as much as a whole leaf net, so each macro gets a buffer of its
# own beside the leaf buffer whose registers lie nearest, driven from the same net: the macro then
# sees the edge that those registers see. Only buffers lie on the way, so no edge is inverted.
set leaf_nets {}
set level [list $clock_source]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
          && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers [$iterm getInst]
      }
    }
    if {[llength $registers] && $net ne $clock_source} { lappend leaf_nets $net $registers }
    lappend next {*}[clock_buffer_outputs $net]
  }
  set level $next
}
puts "clk_core leaf nets with registers: [expr {[llength $leaf_nets] / 2}]"

proc leaf_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
      }
    }
  }
  error "no buffer drives [$net getName]"
}

set macro_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set macro_pins_by_inst {}
foreach {iterm old_net} $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set index 0
dict for {inst_name iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach {net registers} $leaf_nets {
    foreach inst $registers {
      lassign [$inst getLocation] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no clk_core leaf net near $inst_name" }
  set parent [leaf_driver_input $best]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$inst_name: clkbuf_macro_$index on [$parent getName], beside [$best getName]"
  incr index
}
detailed_placement

# The macro buffers came after the tree was balanced, and the nets that took them, along the
# macro columns, came late with every register below them. The tree is evened out again with the
# buffers in it, by skew alone: judged by slack, the rounds were taken back.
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

# Six ps of hold are kept in hand: flat timing at the top reads hold inside a block up to 6 ps
# worse than the block alone (sign-off closing notes, "asap7, at 20,000 cells and more").
set hold_margin 6
repair_timing -setup -max_passes 10
repair_timing -hold -hold_margin $hold_margin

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
