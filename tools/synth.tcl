lassign $argv file_list sdc_file out_dir
set top dws
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF).
# The macros have a typical view only, and the constraints derate them for that.
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set liberty {}
foreach vt {RVT LVT SLVT} {
    lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
lappend liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib
foreach file $liberty {
    if {![file exists $file]} { error "missing Liberty file $file" }
}
read_liberty {*}$liberty

set record [open $out_dir/synth_liberty.txt w]
puts $record [join $liberty \n]
close $record

# CELLS NOT USED
# Every flop must have a scan twin, and DFFHQx4 and DFFLQx4 have none. The flop with an asynchronous
# clear stays for the test access port, which is left out of the chains. Scan flops and clock gates
# come only from scan insertion and the RTL. Latches and the weakest drives are left out as in the
# platform.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    SDF*
    ICG*
    DHL*
    DLL*
}

# REGISTERS
set_reset_inputs {rst_core_n rst_cfg_n trst_n}

# Registers that are constant or equal from reset stay, so that the netlist pairs with the RTL
# register by register, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimised across the module borders as in a flat build, and the cells keep the path of
# their module in the flat netlist.
set_keep_hierarchy -all -across

# DESIGN
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {![file exists $line]} { error "missing source $line" }
    lappend files $line
}
close $list
read_rtl -top $top -ignore_assertions {*}$files
link_design $top

# Instantiated clock gates stay as written, also those that are always enabled.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
puts "clock gates in the RTL: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# The port budgets count from the clock's mean arrival at the registers, so the tree that the
# estimate adds must not be taken off the port paths. A given latency, common to ports and
# registers, keeps only the branches behind the clock gates in the estimate.
set_clock_latency 300 [all_clocks]

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 50 -digits 1 > $out_dir/synth_paths.txt
report_checks -path_count 100000 -slack_max 0 -format end -digits 1 > $out_dir/synth_ends.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record -flat $out_dir/synth_registers.txt
write_netlist -flat -paths $out_dir/synth.v

# COUNTS PER UNIT
# Cells are counted from the written netlist under each module instance of their path, with the
# indices of generated copies folded, so that copies of one module share a row.
proc cell_kind {cell} {
    switch -glob -- $cell {
        DFF* - SDF* { return flops }
        ICG* { return gates }
        DHL* - DLL* { return latches }
        fake* { return macros }
        default { return logic }
    }
}
set kinds {flops gates latches macros logic}
array set count {}
array set vt_count {}
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell instance]} continue
    if {$cell in {module input output inout wire assign}} continue
    set kind [cell_kind $cell]
    set path [lrange [split [string trimleft $instance \\] .] 0 end-1]
    set units [list $top]
    for {set level 0} {$level < [llength $path]} {incr level} {
        if {[string match u_* [lindex $path $level]]} {
            lappend units [regsub -all {\[[0-9]+\]} [join [concat $top [lrange $path 0 $level]] .] {[*]}]
        }
    }
    foreach unit [lsort -unique $units] {
        incr count($unit,$kind)
        incr count($unit,all)
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
        incr vt_count($vt)
        incr vt_count(all)
    }
}
close $netlist

set units [lsort -unique [lmap key [array names count *,all] { lindex [split $key ,] 0 }]]
set table [open $out_dir/synth_counts.txt w]
puts $table [format "%-56s %7s %6s %7s %6s %7s %7s" instance flops gates latches macros logic all]
foreach unit $units {
    set row [list $unit]
    foreach kind [concat $kinds all] {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    puts $table [format "%-56s %7d %6d %7d %6d %7d %7d" {*}$row]
}
puts $table ""
foreach vt {R L SL} {
    set cells [expr {[info exists vt_count($vt)] ? $vt_count($vt) : 0}]
    puts $table [format "threshold %-3s %7d cells %5.1f%%" $vt $cells [expr {100.0 * $cells / max(1, $vt_count(all))}]]
}
close $table
