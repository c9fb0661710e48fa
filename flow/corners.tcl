# Each corner gets its own Liberty set. The macros have only the one typical view, so every corner
# reads it; the SDC derates it.
proc read_corner_libraries {corners} {
  global platform_dir vt_list macro_masters
  set lib_dir $platform_dir/lib/NLDM

  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach vt $vt_list {
      foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                     SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
        set lib $lib_dir/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
        require_file $lib
        read_liberty -corner [string tolower $corner] $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner [string tolower $corner] $lib_dir/$macro.lib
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
