source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units, and the SRAM views come last.
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
set_dont_use $dont_use
read_lef -tech $tech_lef
read_lef $cell_lef
read_lef {*}$sram_lefs

# DESIGN
read_rtl -top $top {*}$rtl_files

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off comparison with the RTL can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n link_rst_n}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# MARGIN
# Synthesis keeps no margin of its own for what placement, the clock tree
# and routing lose, so it aims at a late derate 5% above the layout's.
set_timing_derate -late 1.10 -cell_delay -net_delay

# SYNTHESIS
file delete -force $out_dir/stages
# A block may ask for more effort (SYNTH_OPTIONS); the 80 MHz revisions
# build at the default.
synthesize -stages $out_dir/stages {*}[expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
