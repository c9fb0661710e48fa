source flow/settings.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dws"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout_placed.png"}]
set lef_dir $platform_dir/lef
set vt_tag {LVT L RVT R SLVT SL}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]
read_def $def_file

# PICTURE
# Supply wires and rails would hide the cells, so only cells, macros, pins and the signal layers
# named in PICTURE_LAYERS are drawn.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer in $shown} continue
  lappend hidden -display_option [list Layers/$layer false]
}
# Fill cells cover every free site of a routed row and would grey the picture out.
lappend hidden -display_option [list "Instances/Physical/Fill cell" false]
file mkdir [file dirname $picture]
save_image -width 1200 {*}$hidden [file normalize $picture]
