source flow/settings.tcl
set final_def $::env(FINAL_DEF)
set spef $::env(TREE_SPEF)
set corner $::env(TREE_CORNER)
set output $::env(TREE_REPORT)

# LIBRARIES
set corner_libs [list ss $slow_lib tt $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib ff $fast_lib]
read_liberty [dict get $corner_libs $corner]
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $final_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, as in scripts/report_paths.tcl.
read_spef $spef
set ::clock_tree_built 1
# Spare flops sit behind clock gates whose enables are tied low. With
# SPARE_CLOCKS set, the enables are let go, so that the spare flops are
# reported as once in use.
if {[info exists ::env(SPARE_CLOCKS)]} {
    foreach inst [$block getInsts] {
        if {[string match spare_*_gate [$inst getName]]} {
            [$inst findITerm GATE] disconnect
        }
    }
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# A SPEF of another layout loads with warnings alone, and leaves some nets
# partly annotated.
sta::with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    error "parasitics: $spef does not fit the layout\n$annotation"
}

set out [open $output w]
puts $out "TREE corner $corner"
set core [$block getCoreArea]
puts $out [format "CORE %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]]

# LATENCIES
# A pin's latency lies midway between its early and late arrival of the
# rising clock edge, as in the skew check.
proc latency {pin clock} {
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# TREE CELLS
# Buffers and inverters pass the clock from their input, clock gates from
# CLK alone. Antenna diodes on a clock net are no sinks.
set kinds {}
proc kind_of {master} {
    global kinds
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[string match *dlclkp* $name]} {
            dict set kinds $name gate
        } elseif {[string match *diode* $name]} {
            dict set kinds $name diode
        } elseif {$lib_cell ne "" && [$lib_cell is_inverter]} {
            dict set kinds $name inverter
        } elseif {$lib_cell ne "" && [$lib_cell is_buffer]} {
            dict set kinds $name buffer
        } else {
            dict set kinds $name sink
        }
    }
    dict get $kinds $name
}

foreach clock {core_clk link_clk} {
    set port [get_ports $clock]
    puts $out [format "PORT %s %.6f %.6f" $clock [latency $port $clock] [get_property $port slew_max_rise]]

    # WALK FROM THE PORT
    set visited {}
    set sinks {}
    set nets [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets next]
        lassign $next net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [kind_of [$inst getMaster]]}]
            if {$kind eq "gate" && $pin_name ne "CLK"} {
                set kind sink
            }
            set name [string map {\\ {}} [$inst getName]]
            switch $kind {
                diode {
                    continue
                }
                macro - sink {
                    dict set sinks $name/$pin_name [list $depth $inst]
                    continue
                }
            }
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            puts $out "STAGE $clock [expr {$depth + 1}] $kind [[$inst getMaster] getName] $name"
            if {$depth == 0} {
                set root [get_pins -quiet $name/$pin_name]
                puts $out "ROOT $clock $name/$pin_name [expr {$root eq "" ? "-" : [latency $root $clock]}]"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }

    # SINKS
    # Every pin that the walk reached is listed, with its latency if the
    # timer has the clock there, and every register clock pin of the timer
    # that the walk missed.
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set latencies [get_full_name $pin] [latency $pin $clock]
    }
    dict for {pin found} $sinks {
        lassign $found depth inst
        set value [expr {[dict exists $latencies $pin] && [dict get $latencies $pin] ne "" ? [dict get $latencies $pin] : "-"}]
        lassign [$inst getLocation] x y
        set kind [expr {[[$inst getMaster] isBlock] ? "MACRO" : "SINK"}]
        puts $out [format "%s %s %s %s %d %.3f %.3f %s" $kind $clock $pin $value $depth \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$inst getMaster] getName]]
    }
    dict for {pin value} $latencies {
        if {![dict exists $sinks $pin]} {
            puts $out "UNREACHED $clock $pin"
        }
    }
}

close $out
