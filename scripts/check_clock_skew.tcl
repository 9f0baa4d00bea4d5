source flow/settings.tcl
set final_def $::env(FINAL_DEF)
set spef_dir $::env(SPEF_DIR)
set typical_lib $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
set port_window 0.5             ;# ns, 3% of the period or 500 ps with macros
if {[info exists ::env(SKEW_LIMITS)]} {
    source $::env(SKEW_LIMITS)
}

# CORNERS
define_corners ss tt ff
foreach {corner lib} [list ss $slow_lib tt $typical_lib ff $fast_lib] {
    read_liberty -corner $corner $lib
    foreach sram_lib $sram_libs {
        read_liberty -corner $corner $sram_lib
    }
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $final_def
set block [ord::get_db_block]

# EXTRACTION
# Each corner takes the kit's rules of its own RC corner. A second run on
# the same layout may read the files of the first.
file mkdir $spef_dir
foreach {corner rc} {ss max tt nom ff min} {
    if {![info exists ::env(REUSE_SPEF)]} {
        define_process_corner -ext_model_index 0 $rc
        extract_parasitics -ext_model_file $rc_rules.$rc.calibre
        write_spef $spef_dir/$corner.spef
    }
    read_spef -corner $corner $spef_dir/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
# Spare flops sit behind clock gates whose enables are tied low, and timing
# sees no clock at them. With SPARE_CLOCKS set, the gates' enables are let
# go in this session, so that the spare flops are timed as once in use.
if {[info exists ::env(SPARE_CLOCKS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_gate [$inst getName]]} {
            [$inst findITerm GATE] disconnect
        }
    }
}
read_sdc $func_sdc

# CHANNEL PORT FLOPS
# The flop behind each chan_en port, through the port buffers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set port_flops {}
foreach bterm [$block getBTerms] {
    if {![string match {chan_en\[*} [$bterm getName]]} continue
    set inst [driver_of [$bterm getNet]]
    while {$inst ne "NULL" && [regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set inst [driver_of [$input getNet]]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        puts "FAIL [$bterm getName] is not driven by a flop"
        exit 1
    }
    dict set port_flops [string map {\\ {}} [$inst getName]]/CLK 1
}
if {[dict size $port_flops] != 192} {
    puts "FAIL [dict size $port_flops] channel port flops found, 192 expected"
    exit 1
}

# LATENCIES
# A flop's latency lies midway between its early and late arrival.
set head "(core_clk ^) r "
set flops [all_registers -clock core_clk -edge_triggered -cells]
set clock_pins [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
set failed 0
foreach corner {ss tt ff} {
    set latencies {}
    foreach pin $clock_pins {
        sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    if {[dict size $latencies] != [llength $clock_pins]} {
        puts "FAIL $corner: [dict size $latencies] of [llength $clock_pins] flops have a core_clk arrival"
        set failed 1
        continue
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set worst_port 0.0
    dict for {pin _} $port_flops {
        set worst_port [expr {max($worst_port, abs([dict get $latencies $pin] - $mean))}]
    }
    set skew_verdict [expr {$skew <= $clock_skew_limit ? "pass" : "FAIL"}]
    set port_verdict [expr {$worst_port <= $port_window ? "pass" : "FAIL"}]
    puts [format "%s %s: core_clk skew %.3f ns over %d flops, limit %.3f" $skew_verdict $corner $skew [llength $values] $clock_skew_limit]
    puts [format "%s %s: channel port flops within %.3f ns of the mean %.3f, window %.3f" $port_verdict $corner $worst_port $mean $port_window]
    if {$skew_verdict eq "FAIL" || $port_verdict eq "FAIL"} {
        set failed 1
    }
}
exit $failed
