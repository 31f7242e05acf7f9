# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set vt_tags {L SL R}
set vt_names {LVT SLVT RVT}
set macro_masters {fakeram7_128x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Timing is judged at the slow corner only until the clock tree exists.
set slow_libs {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# FLOORPLAN
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08                  ;# rows are cut this far around every macro

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M5 M7}      ;# north and south edges
set pin_layers_horizontal {M4 M6}    ;# west and east edges

# POWER GRID
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.216 spacing 0.072 pitch 2.7 offset 1.35}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set m7_strap {width 0.544 spacing 0.128 pitch 21.6 offset 10.8}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set m9_strap {width 1.6 spacing 1.0 pitch 43.2 offset 10.8}

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFL* SDFL* ICG* *_ASAP7_75t_R}  ;# RVT is read only for the port driver of the constraints
set place_density 0.62
set scan_chains 16
set scan_flop_pattern {^SDFH}
set async_inputs {rst_n}
set input_buffer BUFx2_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L   ;# for outputs that logic drives; the port load is 5 fF
set output_driver_pattern {^(BUF|INV|TIE)}  ;# outputs already driven by these need no buffer
set scan_enable_port scan_en
set scan_enable_fanout 24            ;# loads per leaf buffer of the scan enable tree
set scan_enable_trunk_fanout 8       ;# at 24, trunk inputs reached 369 ps at SS
set scan_enable_leaf BUFx4_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L
set scan_out_buffer BUFx4_ASAP7_75t_L

# FAST CORNER
# Hold is repaired at both corners from the clock tree on. The macros have a
# single view, which serves both corners.
set fast_libs {}
foreach lib $slow_libs {
  if {![string match *fakeram7_* $lib]} {
    lappend fast_libs [string map {_SS_ _FF_} $lib]
  }
}

# CLOCK TREE
set clock_port clk
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}  ;# a BUFx4 leaf drove 44 fF with 129 ps of slew and cost 21 ps of skew
set clock_wire_layer M5
set clock_cluster_size 32
set clock_gate_pattern {^ICG}
set clock_insertion_limit 350
set clock_skew_limit 80
set macro_clock_pin clk
set trunk_rule {name clock_trunk width *1 spacing *2}  ;# the layers' width tables hold no double width

# REPAIR AFTER THE TREE
set setup_margin 10
set hold_margin 10                   ;# extraction took 8 ps from hold at FF against the placement estimate
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# ROUTING
set layer_adjustments {M2 0.3 M3 0.1 M4-M7 0}  ;# the least that leaves no overflow at global route
set route_iterations 30              ;# the clean routes converged in 15
# Decap cells first: filler cells alone took 1.2 million instances, which made the
# routed database half as large again and the sign-off run hold one timing session
# at a time. Decap cells carry M1 shapes, so fill goes in before detailed routing.
set fill_cells {}
foreach tag $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}
