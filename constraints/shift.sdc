# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]

# TEST CONTROLS
# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]
# test mode held high, which makes the reset synchronizers transparent
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
# half the shift period on every port
set pixel_input_delay 20.0
set pixel_output_delay 20.0
set ahb_input_delay 20.0
set ahb_output_delay 20.0
set channel_output_delay 20.0
set row_output_delay 20.0
set scan_share 0.5

source [file join [file dirname [info script]] common.sdc]
