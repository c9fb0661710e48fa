# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT SLVT}
set macro_masters {fakeram7_128x64 fakeregfile_64x64}
set thread_count 4

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.62
set max_placed_utilization 0.72     ;# after taps, port buffers and repair
set aspect_ratio 1.5                 ;# die height over width
set die_size {190.512 285.12}        ;# frozen with the RTL, height 1.5 times width at 62%
set core_margin 2.16                 ;# 8 rows, 40 sites
set macro_grid 2.16                  ;# common multiple of the row height and the M4 pitch
set macro_step_x 0.432               ;# common multiple of the site width and the M5 pitch
set macro_halo {1.08 0.54}           ;# row keep-out around each macro, x and y
set egress_strip 15.0
set bank_channel 12.0
set slice_gap 0.24                    ;# 5 M4 tracks between stacked buffer macros
set join_west_strip 20.0

# PINS
set pin_layer_side M4                ;# west and east edges
set pin_layer_south M5
set clock_corner_reach 5.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                 ;# taps fall every 50 um in a row, offset by half in the next

# POWER
set rail_width 0.018
set m8_strap {width 0.48 step 0.75 offset 0.375}  ;# upright, under the 0.5 um of wide-metal spacing
set m9_strap {width 2.0 step 3.0 offset 1.5}    ;# across
set rail_stack_every 4               ;# a rail stack on one M8 strap of a net in four: every 6 um
set macro_stack_every {fakeram7_128x64 2 fakeregfile_64x64 1}   ;# macro pin stacks: one strap in N
set supply_cut_pitch 0.114
set macro_stack_cuts 4                ;# cuts per via array over a macro
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude_clocks {tck}
set scan_exclude {{*sync.stage_q\[0\]*}}   ;# first synchroniser stage, one list element

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set routing_adjustment 0.25

# TIMING
set clock_wire_layer M5
set mode_constraints {shift constraints/dws_shift.sdc mbist constraints/dws_mbist.sdc}   ;# besides func

# Hold is repaired to 18 ps at every stage, the margin derived in the plan (section Hold margin).
# The platform bars the delay cells, which the hold repair alone may use.
set hold_margin 18
set hold_cells {HB*xp67_ASAP7_75t_R}
