source flow/settings.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dws"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dws_func.sdc"}]

proc require_file {path} {
  if {![file exists $path]} {
    error "missing input: $path"
  }
}

proc read_lefs {} {
  global platform_dir vt_list macro_masters
  set lef_dir $platform_dir/lef
  set vt_tag {LVT L RVT R SLVT SL}

  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

proc read_libraries {} {
  global platform_dir vt_list macro_masters
  set lib_dir $platform_dir/lib/NLDM

  # slow corner, the one synthesis maps to
  foreach vt $vt_list {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
      set lib $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
      require_file $lib
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc open_stage {db} {
  require_file $db
  read_libraries
  read_db $db
}

set_thread_count $thread_count
