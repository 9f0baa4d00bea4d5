# Stops on a query that finds nothing, so that a renamed register cannot
# leave an exception silently empty.
proc required {kind args} {
    set found [get_$kind -quiet {*}$args]
    if {![llength $found]} {
        error "constraints: no $kind match '$args'"
    }
    return $found
}

set core_period [get_property [get_clocks core_clk] period]
set link_period [get_property [get_clocks link_clk] period]

# UNCERTAINTY
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [required lib_cells */sky130_sram_*]
# typical-only SRAM views
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk link_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {chan_* row_*}]

# SLEW
# The SRAM views limit address and mask slew to 0.04 ns, which no cell
# meets. Those pins are held to this limit instead, the cells' own, and the
# flow reads copies of the views in which the SRAM default of 0.5 ns stands.
set_max_transition 1.5 [current_design]

# PORT TIMING REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set link_reference [at_mean_arrival link_clk]

# PIXEL PORT
set pixel_inputs [required ports {pix_data* pix_valid pix_sof pix_sol}]
set_input_delay {*}$link_reference -max $pixel_input_delay $pixel_inputs
set_input_delay {*}$link_reference -min 0.0 $pixel_inputs
set_output_delay {*}$link_reference -max $pixel_output_delay [get_ports pix_ready]
set_output_delay {*}$link_reference -min 0.0 [get_ports pix_ready]

# AHB PORT
set ahb_inputs [required ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$core_reference -max $ahb_input_delay $ahb_inputs
set_input_delay {*}$core_reference -min 0.0 $ahb_inputs
set ahb_outputs [required ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$core_reference -max $ahb_output_delay $ahb_outputs
set_output_delay {*}$core_reference -min 0.0 $ahb_outputs

# FABRIC RESET
# HRESETn comes with the AHB signals and is released just after a core_clk
# edge, so recovery and removal at its flops are timed to the AHB budget.
set_input_delay {*}$core_reference -max $ahb_input_delay [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports core_rst_n]

# CHANNEL PORT
set channel_outputs [required ports {chan_en* chan_pre}]
set_output_delay {*}$core_reference -max $channel_output_delay $channel_outputs
set_output_delay {*}$core_reference -min 0.0 $channel_outputs

# ROW PORT
set row_outputs [required ports {row_sel* row_dis}]
set_output_delay {*}$core_reference -max $row_output_delay $row_outputs
set_output_delay {*}$core_reference -min 0.0 $row_outputs

# SCAN PORTS
# Chain 0 shifts in the link domain and chains 1 to 7 in the core domain.
# The scan controls reach both domains.
set link_scan_delay [expr {$scan_share * $link_period}]
set core_scan_delay [expr {$scan_share * $core_period}]
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {1 2 3 4 5 6 7} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$link_reference -max $link_scan_delay [required ports {scan_in[0]}]
set_input_delay {*}$link_reference -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_reference -max $link_scan_delay [required ports {scan_out[0]}]
set_output_delay {*}$link_reference -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_reference -max $core_scan_delay [required ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max $core_scan_delay [required ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_outputs]
set scan_controls [required ports {scan_en scan_mode}]
set_input_delay {*}$core_reference -max $core_scan_delay $scan_controls
set_input_delay {*}$core_reference -min 0.0 $scan_controls
set_input_delay {*}$link_reference -max $link_scan_delay -add_delay $scan_controls
set_input_delay {*}$link_reference -min 0.0 -add_delay $scan_controls
if {[info exists free_scan_enable] && $free_scan_enable} {
    # With scan_en left free, each of its two delays holds for the flops of
    # its own clock only. The clocks are not related in functional mode.
    set_false_path -from [get_clocks link_clk] -through $scan_controls -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through $scan_controls -to [get_clocks link_clk]
}

# LINK RESET
# link_rst_n is asynchronous to both clocks and enters the link domain
# through the synchronizer u_link_reset_sync. Its paths get a bound of one
# link period in place of an input delay, and no hold check.
set link_reset [required ports link_rst_n]
set_max_delay -ignore_clock_latency $link_period -from $link_reset
set_false_path -hold -from $link_reset

# GRAY POINTERS
# Each first stage samples a FIFO pointer of the other clock. Paths into it
# are bounded by the shorter period, so that the bits of a pointer land
# within one cycle of each other, and have no hold check.
set crossing_bound [expr {min($core_period, $link_period)}]
foreach synchronizer {u_input.u_write_gray_sync u_input.u_read_gray_sync} {
    set first_stage [required pins $synchronizer.meta*/D]
    set_max_delay -ignore_clock_latency $crossing_bound -to $first_stage
    set_false_path -hold -to $first_stage
}

# SINGLE-BIT SYNCHRONIZERS
# The input-enable bit and the fabric reset enter the link domain through
# two-flop synchronizers. A single bit has no skew to keep, so its bound is
# one link period, and it has no hold check. The reset comes from the east
# pin, across the die from the link domain.
foreach synchronizer {u_input.u_input_enable_sync u_core_reset_link_sync} {
    set first_stage [required pins $synchronizer.meta*/D]
    set_max_delay -ignore_clock_latency $link_period -to $first_stage
    set_false_path -hold -to $first_stage
}

# FIFO WORDS
# An entry is written at the same link edge as the Gray write pointer that
# shows it, and the core reads it only after that pointer has passed two
# synchronizer stages. The words are bounded like the pointer, with no hold
# check.
set fifo_words [required cells u_input.fifo_entry*]
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
