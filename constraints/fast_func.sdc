# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name link_clk -period 20.0 [get_ports link_clk]

# TEST CONTROLS
# The flow sets free_scan_enable, so that the shift paths are timed and get
# hold repair in the same session as the functional ones.
if {![info exists free_scan_enable] || !$free_scan_enable} {
    # scan enable held low in functional mode
    set_case_analysis 0 [get_ports scan_en]
}
# test mode held low in functional mode
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
set pixel_input_delay 9.0
set pixel_output_delay 9.0
set ahb_input_delay 6.8
set ahb_output_delay 6.8
set channel_output_delay 4.4
set row_output_delay 5.0
set scan_share 0.5

source [file join [file dirname [info script]] common.sdc]

# CORE RESET COPIES
# Each region's copy of the synchronizer's second stage clears on
# core_rst_n, which reaches the far regions late. Its recovery gets two
# cycles: the first stage is still low at the first edge after release, so
# a copy released late still takes 0 there and 1 at the second edge, as on
# time. A testbench assertion holds exactly that at every release of the
# bench's resets run (make fast-reset-assertion). Removal keeps its usual
# check.
set reset_copy_clears [required pins u_core_reset_sync.sync*/RESET_B]
set_multicycle_path -setup 2 -from [get_ports core_rst_n] -to $reset_copy_clears
set_multicycle_path -hold 1 -from [get_ports core_rst_n] -to $reset_copy_clears
