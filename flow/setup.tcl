source flow/settings.tcl
set_thread_count $threads

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# CORNERS
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ff $fast_lib
foreach lib $sram_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

proc run_hook {name} {
    if {[info commands hook_$name] ne ""} {
        hook_$name
    }
}

# The flow times the functional mode with scan_en left free, so that the
# shift paths are timed and repaired too. Stages after the clock tree set
# ::clock_tree_built to 1 first, and the port budgets then count from the
# mean arrival at the registers.
proc read_constraints {} {
    global layer_rc dont_use
    set ::free_scan_enable 1
    read_sdc constraints/func.sdc
    source $layer_rc
    set_dont_use $dont_use
    run_hook after_constraints
}

proc open_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}
