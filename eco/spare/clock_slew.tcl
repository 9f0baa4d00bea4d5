source flow/settings.tcl

# SPARE CLOCK-PIN SLEW
# Sign-off's clock check holds the slew at every register's clock pin to
# 150 ps at the typical corner, but it sees no clock at the spare flops,
# whose gates' enables are tied low. This check lets those enables go, as
# once the spares are in use, and holds the spare flops' clock pins to the
# same limit. SLEW_LIMIT (ns) replaces the limit for the check's bad case.
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.150}]
set typical_lib $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib

# TYPICAL CORNER
read_liberty $typical_lib
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# EXTRACTION
# The kit's nominal rules, with the kit's resistance of each via cut, which
# the technology LEF leaves at zero. A second run on the same layout may
# read the file of the first.
if {![info exists ::env(REUSE_SPEF)]} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nom
    extract_parasitics -ext_model_file $rc_rules.nom.calibre
    write_spef $::env(SLEW_SPEF)
}
read_spef $::env(SLEW_SPEF)

# SPARE GATES LET GO
set gates 0
foreach inst [$block getInsts] {
    if {[string match spare_*_gate [$inst getName]]} {
        [$inst findITerm GATE] disconnect
        incr gates
    }
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# CLOCK PINS
# Sign-off judges the clock pins of registers (flops), so the spare flops
# are held to its limit. The clock pins of the spare gates, and those of the
# released flops and gates, are read and printed beside them: the released
# flops' figure is the one to compare with sign-off's.
proc worst_slew {pins} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            puts "FAIL no slew at [get_full_name $pin]"
            exit 1
        }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}
foreach group {spare_flop spare_gate core_flop core_gate} {
    set pins($group) {}
}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {__(sdfrtp|sdfstp|sdfxtp|dfrtp|dfstp|dfxtp|sdlclkp|dlclkp)_} $master -> kind]} continue
    set pin [get_pins [get_full_name $inst]/CLK]
    set owner [expr {[string match spare_* [get_full_name $inst]] ? "spare" : "core"}]
    set type [expr {[string match *lclkp $kind] ? "gate" : "flop"}]
    lappend pins(${owner}_$type) $pin
}
if {$gates == 0 || [llength $pins(spare_gate)] != $gates || [llength $pins(spare_flop)] != 2 * $gates} {
    puts "FAIL [llength $pins(spare_gate)] spare gates and [llength $pins(spare_flop)] spare flops found for $gates gates let go, two flops a gate expected"
    exit 1
}
foreach group {spare_flop spare_gate core_flop core_gate} {
    lassign [worst_slew $pins($group)] worst($group) where($group)
}
set verdict [expr {$worst(spare_flop) <= $limit ? "pass" : "FAIL"}]
puts [format "%s tt: spare flop clock-pin slew %.1f ps over %d flops, limit %.1f ps, worst at %s" \
    $verdict [expr {$worst(spare_flop) * 1000}] [llength $pins(spare_flop)] [expr {$limit * 1000}] $where(spare_flop)]
foreach {group text} {spare_gate "spare gate" core_flop "released flop" core_gate "released gate"} {
    puts [format "read tt: %s clock-pin slew %.1f ps over %d pins, worst at %s" \
        $text [expr {$worst($group) * 1000}] [llength $pins($group)] $where($group)]
}
exit [expr {$verdict ne "pass"}]
