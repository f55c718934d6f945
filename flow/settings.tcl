# design and inputs
set design tulip_fbc
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/tulip_fbc.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/tulip_fbc_func.sdc"}]
set results_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]

# platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs [lmap vt $vt_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DH* DL* ICGx*DC_*}

# floorplan
set target_utilization 0.46
set die_aspect 1.5
# core at RTL freeze: 331 x 0.864 by 87 x 2.16 um, 45.6% of it taken by cells and macros
set frozen_core_size {285.984 187.92}
set pin_margin 4.32
set row_height 0.27
# eight rows, also a multiple of the M4 pitch, so macros against the core's edge keep their pins on track
set placement_grid 2.16
# a multiple of the site and the M5 pitch at the centre line, where the FIFOs meet
set core_width_grid 0.864
set line_buffer_channel 17.28
set fifo_floor 6.48
set macro_halo_x 1.08
set macro_halo_y 1.08
set tap_distance 25
set shortest_row 14.0

# pins
set bus_pin_layers {M5 M7}
set bus_groups {enc_pix enc_cmp dec_cmp dec_pix}
set north_pin_pitch 0.864

# power grid
set rail_width 0.018
set m9_width 0.8
set m9_pitch 12.5
set m9_offset 3.125
set m8_width 0.4
set m8_pitch 1.62
set m8_spacing 0.41
set m8_offset 0.27
set stack_cut_pitch 0.114
set stack_columns 4
set top_cut_pitch 0.114
set sram_strap_width 0.312
set sram_strap_pitch 4.32
set sram_strap_offset 1.08
set bump_pitch 50.0
set bump_pad 16.0

# scan
set scan_exceptions {}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_threads 8
set setup_margin 0
set loop_registers {
  encoder_budget *u_enc*u_budget*carry_q*
  decoder_budget *u_dec*u_parser*carry*
  decoder_pointer *u_dec*u_parser*offset*
}
set placed_utilization_limit 0.60

# scan stitching
set scan_core_chains 16
set scan_port_buffer BUFx2_ASAP7_75t_R
# input ports that the constraints of every mode hold at a constant, which get no port buffer
set constant_ports {scan_en test_mode}
set scan_end_exceptions {*first_stage*}

# corners after placement
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_FF_nldm_2\[12\]*.lib*]
}
set clock_wire_layer M5

# clock tree
set sram_clock_pins {clk rclk wclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_tree_options {}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_hold_uncertainty 18
set cts_setup_margin 10
set cts_hold_margin 5
set shift_sdc_file constraints/tulip_fbc_shift.sdc
set shift_hold_margin 5

# routing
set route_bottom_layer M2
set route_top_layer M7
set route_layer_adjustment 0.25
set route_congestion_iterations 100
set route_setup_margin 5
# detailed routing took about 3 ps of a 5 ps margin at the fast corner
set route_hold_margin 10
set route_iterations 64

# repair on the routed database: the aims of setup at the slow corner and hold at the fast one, in ps, on
# the stage's own extraction
set repair_setup_aim 2
set repair_hold_aim 2

# finish
set fill_cells [concat {*}[lmap vt $vt_flavours { lmap size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat ${size}_ASAP7_75t_$vt } }]]
set cell_gds [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set gds_allow_empty {fakeram.*|fakeregfile.*}

# a configuration's own settings, sourced last: speed grade 8533 gives grade8533/settings.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
