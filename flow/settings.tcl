set top quagga_lsc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# LIBRARIES
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set slow_lib $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set layer_rc $platform/setRC.tcl
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set sram_libs [lmap master $sram_masters { string cat $build_dir/views/$master.lib }]
set sram_lefs [lmap master $sram_masters { string cat $build_dir/views/$master.lef }]

# CONSTRAINTS
set func_sdc constraints/func.sdc

# CELLS
set dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlclkp_*
}
set tie_cell sky130_fd_sc_hd__conb_1
set npc_padded_cells {sky130_fd_sc_hd__and2_0}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd

# FLOORPLAN
set die_width 5410.98
set die_top 1204.96
set die_bottom [expr {[info exists ::env(DIE_BOTTOM)] ? $::env(DIE_BOTTOM) : 0.0}]
set core_margin_x 10.12
set core_margin_y 10.88
set pin_order flow/quagga_lsc.pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set macro_halo 5.0
set frame_buffer_top 1173.80
set frame_buffer_gap 60.0
set frame_buffer_middle_gap 100.0
set gain_top 690.80
set gain_left 50.14
set gain_gap 60.0

# POWER GRID
set rail_width 0.48
set strap_width 1.2
set strap_spacing 1.2
set strap_pitch 27.20
set strap_offset 13.60
set top_strap_width 3.2
set top_strap_spacing 3.2
set top_strap_pitch 40.80
set top_strap_offset 6.80

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4

# PLACEMENT
set place_density 0.60
set reset_anchor_cells u_core_reset_sync.*
set output_band 120.0
set reset_branch_reach 1500.0    ;# um from the core reset driver
set reset_branch_cell sky130_fd_sc_hd__buf_8
set scan_chains 8

# CLOCK TREE
# The skew aim is half of the core-domain limit, so that routing and the
# spread between corners stay inside it.
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_skew_limit 0.6
set channel_port_flops u_output.chan_en*
set clock_skew_aim 0.3
set clock_slew_aim 0.18          ;# ns at the slow corner, under 150 ps at typical
set clock_ndr full               ;# double spacing on every level above the registers

# TIMING REPAIR
set hold_margin 0.1
set eco_hold_margin 0.03
set eco_start 11_fill
set eco_setup_margin 0.0
set final_start 12_eco
set scan_enable_fanout 64

# ANTENNAS AND FILL
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# BLOCK SETTINGS
# Another block of the flow library sets its own values after these.
if {[info exists ::env(BLOCK_SETTINGS)]} {
    source $::env(BLOCK_SETTINGS)
}
