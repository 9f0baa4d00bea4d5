source flow/settings.tcl
set_thread_count $threads

# CORNER
# Each corner's model is written in a session that has only that corner's
# libraries loaded. With the slow corner loaded too, the fast model takes
# the slow clock-to-output and hides hold misses at the chip's top.
set corner $::env(VIEW_CORNER)
set typical_lib $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners $corner
read_liberty -corner $corner [dict get [list ss $slow_lib ff $fast_lib tt $typical_lib] $corner]
foreach lib $sram_libs {
    read_liberty -corner $corner $lib
}

read_db $build_dir/final/$top.odb
read_spef -corner $corner $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# CHANNEL PORT
report_checks -to [get_ports {chan_en[0]}] -path_delay min_max -digits 3

# TIMING MODEL
set model $::env(VIEW_MODEL)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $top $model
