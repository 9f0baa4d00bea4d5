source flow/settings.tcl

# SLOW CORNER
read_liberty $slow_lib
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(SLEW_DEF)

# EXTRACTION
# The kit's max rules, with the kit's resistance of each via cut, which the
# technology LEF leaves at zero.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rc_rules.max.calibre
write_spef $::env(SLEW_FILE).spef
read_spef $::env(SLEW_FILE).spef
set ::clock_tree_built 1
read_sdc $func_sdc

# NETS NEAR THE SLEW LIMIT
# Every net with a pin within the margin of the constraints' limit.
set slew_limit 1.5
set margin [expr {$::env(SLEW_MARGIN) / 100.0}]
set nets {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > (1 - $margin) * $slew_limit} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set nets [get_full_name $net] [format %.3f $slew]
        }
    }
}
set out [open $::env(SLEW_FILE) w]
dict for {net slew} $nets {
    puts $out "$net $slew"
}
close $out
puts "slew read: [dict size $nets] nets over [format %.3f [expr {(1 - $margin) * $slew_limit}]] ns"
