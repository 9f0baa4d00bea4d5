source flow/settings.tcl
set_thread_count $threads

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info exists ::env(BLOCK_SCRIPT)]} {
    source $::env(BLOCK_SCRIPT)
}

# CORNERS
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ff $fast_lib
foreach lib $sram_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# A hook of the layout tool runs first, then the block's own step.
proc run_hook {name args} {
    set result {}
    if {[info commands hook_$name] ne ""} {
        set result [hook_$name {*}$args]
    }
    if {[info commands block_$name] ne ""} {
        set result [concat $result [block_$name {*}$args]]
    }
    return $result
}

# The flow times the functional mode with scan_en left free, so that the
# shift paths are timed and repaired too. Stages after the clock tree set
# ::clock_tree_built to 1 first, and the port budgets then count from the
# mean arrival at the registers.
proc read_constraints {} {
    global layer_rc dont_use func_sdc
    set ::free_scan_enable 1
    read_sdc $func_sdc
    # scan_en is static in functional mode, and the shift mode times it at
    # 25 MHz. Its setup paths at the functional period are left out, or
    # repair chases the early clocks of the clock gates. Its hold paths stay.
    set_false_path -setup -from [get_ports scan_en]
    source $layer_rc
    set_dont_use $dont_use
    run_hook after_constraints
}

# Estimates take the kit's extraction rules of one RC corner at a time: max
# while setup is repaired at the slow corner, min while hold is repaired at
# the fast one. Without a hook the platform's layer values stay.
proc wire_model {rc} {
    global rc_rules
    run_hook wire_model $rc_rules.$rc.calibre
}

# conb_1 beside some cells breaks npc.2, so every stage that places cells
# keeps it a site away from its neighbours.
proc open_stage {name} {
    global build_dir tie_cell
    read_db $build_dir/$name.odb
    read_constraints
    set_placement_padding -masters $tie_cell -left 1 -right 1
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# CLOCK SPREAD
# Latency of each flip-flop clock pin at one corner, midway between early
# and late arrival. SRAMs and clock gates are left out, as the port budgets
# count from the mean over the flip-flops.
proc clock_latencies {clock corner} {
    set head "($clock ^) r "
    set latencies {}
    set flops [all_registers -clock $clock -edge_triggered -cells]
    foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == CLK"] {
        sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

proc report_clock_spread {clock corner {port_pattern ""}} {
    set latencies [clock_latencies $clock $corner]
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "clock %s %s: %d flops, latency %.3f to %.3f ns, mean %.3f, skew %.3f" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    if {$port_pattern ne ""} {
        set offsets {}
        dict for {pin latency} $latencies {
            if {[string match $port_pattern $pin]} {
                lappend offsets [expr {abs($latency - $mean)}]
            }
        }
        if {![llength $offsets]} {
            error "clock spread: no flop matches $port_pattern"
        }
        append line [format ", %d port flops within %.3f of the mean" [llength $offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts $line
}

# EXTRACTION
# Each corner reads the parasitics of its own RC rules, as at sign-off. The
# database must be saved first, since extraction drops the router's patches.
proc extract_corners {name} {
    global rc_rules build_dir
    foreach {corner rc} {ss max ff min} {
        define_process_corner -ext_model_index 0 $rc
        extract_parasitics -ext_model_file $rc_rules.$rc.calibre
        write_spef $build_dir/${name}_$corner.spef
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}

# STAGE REPORTS
# Setup is read at the slow corner on max RC, hold at the fast one on min RC.
# Without an estimate command the parasitics are taken as read.
proc report_stage {stage {estimate {}}} {
    global build_dir
    set report_dir $build_dir/reports
    file mkdir $report_dir
    foreach {corner rc delay kind} {ss max max setup ff min min hold} {
        if {$estimate ne ""} {
            wire_model $rc
            {*}$estimate
        }
        puts "$stage: $kind at $corner, $rc RC"
        report_worst_slack -$delay -digits 3
        report_tns -$delay -digits 3
        report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -corner $corner \
            -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_$kind.txt
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            report_clock_spread core_clk $corner $::channel_port_flops
            report_clock_spread link_clk $corner
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
    run_hook report_stage $stage
}
