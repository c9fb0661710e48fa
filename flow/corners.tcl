# Each corner gets its own Liberty set. The macros have only the one typical view, so every corner
# reads it; the SDC derates it.
proc read_corner_libraries {corners} {
  global platform_dir vt_list macro_masters corner_libraries
  set lib_dir $platform_dir/lib/NLDM
  set corner_libraries {}

  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach vt $vt_list {
      foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                     SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
        set lib $lib_dir/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
        require_file $lib
        read_liberty -corner [string tolower $corner] $lib
        dict lappend corner_libraries $corner $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner [string tolower $corner] $lib_dir/$macro.lib
      dict lappend corner_libraries $corner $lib_dir/$macro.lib
    }
  }
}

proc open_stage_corners {db corners} {
  require_file $db
  read_corner_libraries $corners
  read_db $db
}

proc set_stage_parasitics {} {
  global platform_dir upper_layer_rc clock_wire_layer signal_layers clock_layers
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Every mode is timed and repaired together once the tree stands: the functional constraints
# in the scenes of the corners, and the test modes in scenes of their own. Shift paths then get
# their hold repair, which the functional constraints, with scan_en held at 0, never ask for.
proc read_mode_constraints {} {
  global sdc_file mode_constraints corner_libraries
  set_mode func
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  dict for {mode file} $mode_constraints {
    require_file $file
    read_sdc -mode $mode $file
    dict for {corner libraries} $corner_libraries {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libraries
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Worst setup and hold slack of each scene, in ps.
proc mode_slack {} {
  set slack {}
  foreach scene [sta::scenes] {
    dict set slack [$scene name] [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $slack
}

proc report_mode_slack {} {
  dict for {scene pair} [mode_slack] {
    puts [format "%-10s setup %8.1f ps  hold %8.1f ps" $scene {*}$pair]
  }
}
