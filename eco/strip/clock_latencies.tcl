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
read_def $::env(LATENCY_DEF)

# EXTRACTION
# The kit's max rules, read as the sign-off extraction reads them.
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rc_rules.max.calibre
write_spef $::env(LATENCY_FILE).spef
read_spef $::env(LATENCY_FILE).spef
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

# LATENCIES
# A flop's latency lies midway between its early and late arrival.
set head "(core_clk ^) r "
set flops [all_registers -clock core_clk -edge_triggered -cells]
set clock_pins [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
set out [open $::env(LATENCY_FILE) w]
set count 0
foreach pin $clock_pins {
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        puts "clock latencies: no core_clk arrival at [get_full_name $pin]"
        exit 1
    }
    puts $out [format "%s %.6f" [get_full_name $pin] [expr {($early + $late) / 2}]]
    incr count
}
close $out
puts "clock latencies: $count flops"
