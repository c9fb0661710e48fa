# SCAN FLOPS
# SDFH keeps the polarity of DFFHQN (QN follows the inverted D), so D, CLK and QN move across
# unchanged. Until the chains are stitched, SI takes the flop's own QN and SE takes scan_en.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to drive the scan flops"
}

proc excluded {inst clock_net} {
  global scan_exclude scan_exclude_clocks
  if {$clock_net ne "NULL" && [lsearch -exact $scan_exclude_clocks [$clock_net getName]] >= 0} {
    return 1
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_name ""
  foreach {flop scan} $scan_swap {
    if {[string match ${flop}_* $master_name]} {
      set scan_name [string map [list $flop $scan] $master_name]
    }
  }
  if {$scan_name eq ""} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[excluded $inst [dict get $nets CLK]]} {
    incr kept
    continue
  }

  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops, kept $kept off the chains"
