source flow/load.tcl
open_stage $build_dir/2_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK AND ENABLE TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  set inversions 0
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![regexp {^(BUF|HB|INV|ICG)} $master]} {
      error "clock of [[lindex [$net getITerms] 0] getInst] getName] passes through $master"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list [$net getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
}

# enable polarity by net
set enable_nets [dict create scan_en true]
proc scan_enable_polarity {net} {
  global enable_nets
  set name [$net getName]
  if {![dict exists $enable_nets $name]} {
    set driver [driver_of $net]
    set polarity none
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] kind]} {
      set polarity [scan_enable_polarity [[[$driver getInst] findITerm A] getNet]]
      if {$kind eq "INV" && $polarity ne "none"} {
        set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
      }
    }
    dict set enable_nets $name $polarity
  }
  return [dict get $enable_nets $name]
}

# KEPT OFF THE CHAINS
# Brackets in scan_exclude stand for themselves: read as a Tcl list the pattern loses its
# backslashes, and the floorplan's scan swap then took [0] for a character class.
proc kept_off {inst} {
  global scan_exclude
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_exclude {
    set pattern [string map [list {\[} {[} {\]} {]}] $pattern]
    set pattern [string map [list {[} {\[} {]} {\]}] $pattern]
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS
set kept {}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[kept_off $inst]} {
    lappend kept $inst
    continue
  }
  set name [$inst getName]
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [scan_enable_polarity $enable] ne "true"} {
    error "SE of $name is not driven from scan_en"
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock edge
  if {$clock ni {clk_core clk_cfg} || $edge ne "rise"} {
    error "$name is clocked by the $edge edge of $clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]
puts "SCAN $flop_count scan flops"

# first synchroniser stages back to plain flops
foreach inst $kept {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  foreach {flop scan} $scan_swap {
    if {[string match ${scan}_* $master_name]} {
      set plain_name [string map [list $scan $flop] $master_name]
    }
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster $plain_name] $name]
  $plain setOrient $orient
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  foreach pin {D CLK QN} {
    [$plain findITerm $pin] connect [dict get $nets $pin]
  }
  puts "SCAN $name back to $plain_name, off the chains"
}

# REGIONS
# Four columns of equal flop count, each cut into eight bands of equal count: one region a chain.
set chain_count 32
set column_count 4
set band_count [expr {$chain_count / $column_count}]
set chain_size {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# columns and bands
set regions {}
set by_x [lsort -integer -index 1 $flops]
set start 0
for {set column 0} {$column < $column_count} {incr column} {
  set sizes [lrange $chain_size [expr {$column * $band_count}] [expr {($column + 1) * $band_count - 1}]]
  set column_size [tcl::mathop::+ {*}$sizes]
  set by_y [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set band_start 0
  foreach size $sizes {
    lappend regions [lrange $by_y $band_start [expr {$band_start + $size - 1}]]
    incr band_start $size
  }
}

# ports from west to east
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  lappend ports [list $chain [$pin_box xMin]]
}
set port_order {}
foreach port [lsort -integer -index 1 $ports] {
  lappend port_order [lindex $port 0]
}

# ORDER
# Serpentine over the rows of the region, with the clk_cfg flops ahead of the clk_core ones, so
# that a chain changes domain at most once.
set chains [dict create]
foreach region $regions port $port_order {
  set keyed {}
  foreach flop $region {
    lassign $flop inst x y clock
    set row [expr {($y - [$core yMin]) / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$clock eq "clk_cfg" ? 0 : 1}] $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  dict set chains $port $ordered
}

# STITCHING
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_count 0
set wire_length 0
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "chain position instance clock cell"

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [dict get $chains $chain]
  set segments [lindex $elements 0 3]

  # chain head
  lassign [lindex $elements 0] first x y
  set enable [[$first findITerm SE] getNet]
  # Each scan input gets a port buffer beside its pin, as every other switching port has. Repair
  # would take a buffer put in by hand out again, so it is kept from changes.
  set port [$block findBTerm scan_in\[$chain\]]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$chain]
  place_near $port_buffer [$pin_box xMin] [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
  [$port_buffer findITerm A] connect [$port getNet]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$port_buffer findITerm Y] connect $buffered
  $port_buffer setDoNotTouch 1
  [$port getNet] setDoNotTouch 1
  set gate [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
  place_near $gate $x $y
  [$gate findITerm A] connect $buffered
  [$gate findITerm B] connect $enable
  set previous [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm Y] connect $previous

  # flops in order
  set position 0
  set previous_flop {}
  foreach flop $elements {
    lassign $flop inst x y clock
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $clock} {
      # Lockup latch: open while the clock of the segment before it is low, so the next segment
      # still takes the old bit whichever clock edge comes first.
      lassign $previous_flop source px py source_clock
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      place_near $latch [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$chain $position [$latch getName] $source_clock DLLx1_ASAP7_75t_R"
      incr position
      incr lockup_count
      lappend segments $clock
    }
    if {$previous_flop ne ""} {
      incr wire_length [expr {abs($x - [lindex $previous_flop 1]) + abs($y - [lindex $previous_flop 2])}]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain $position [$inst getName] $clock [[$inst getMaster] getName]"
    incr position
    set previous_flop $flop
  }

  # Scan out through an AND with scan_en, so that the output is held low outside shift, as in
  # the RTL, and the functional modes time no path from the chain to the port.
  lassign $previous_flop last x y
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  place_near $gate $x $y
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated

  # port buffer from its tie cell to the chain
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set port_driver [driver_of $port_net]
  if {$port_driver eq "NULL"} {
    error "scan_out\[$chain\] has no port buffer to rewire"
  }
  set tie_input [[$port_driver getInst] findITerm A]
  set tie_net [$tie_input getNet]
  $tie_input disconnect
  $tie_input connect $gated
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  if {[llength [$tie_net getITerms]] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "SCAN chain %2d: %4d flops, %s" $chain [llength $elements] [join $segments " then "]]
}
close $chain_file
puts [format "SCAN %d chains, %d lockup latches, %.0f um between flops" $chain_count $lockup_count \
  [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]

# REPAIR
# The scan inputs run from the south edge to the chain heads, and each SI pin loads a functional
# output: design repair buffers the first, setup repair mends the second.
global_connect
require_file $sdc_file
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 10

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# timing after stitching
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "SCAN setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $build_dir/3_scan.odb
write_def $build_dir/stitched.def
write_verilog $build_dir/stitched.v
