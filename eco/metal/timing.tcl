source flow/setup.tcl
set ::clock_tree_built 1
open_stage 2_route
save_stage 3_timing

# TIMING ON EXTRACTED WIRES
# Setup at ss and hold at ff on the kit's extraction, held to release 1.2's
# margins. No cell may be sized or added, so a miss stops the build and is
# mended in the connection list with further spares.
extract_corners 3_timing
read_constraints
report_stage 3_timing
proc worst {delay} {
    sta::with_output_to_variable text {report_worst_slack -$delay -digits 3}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "metal: no worst $delay slack in: $text"
    }
    return $slack
}
set setup [worst max]
set hold [worst min]
puts [format "metal: setup %.3f ns at ss, hold %.3f ns at ff" $setup $hold]
set margins {setup 0.016 hold 0.010}
foreach {kind margin} $margins {
    if {[set $kind] < $margin} {
        error [format "metal: %s slack %.3f ns is below the margin of %.3f ns" $kind [set $kind] $margin]
    }
}

# SLEW, CAPACITANCE AND FANOUT
# A spare cell that cannot drive its new wire stops the build, to be given
# a stronger spare or a repeater pair in the connection list.
set in [open $build_dir/reports/3_timing_electrical.txt]
set violations [regexp -all {VIOLATED} [read $in]]
close $in
if {$violations > 0} {
    error "metal: $violations slew, capacitance or fanout violations in reports/3_timing_electrical.txt"
}
