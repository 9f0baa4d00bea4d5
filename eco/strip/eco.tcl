source flow/setup.tcl
set ::clock_tree_built 1
open_stage 7_skew
set block [ord::get_db_block]

# CELL SPACING
# Cells listed in the spacing file broke a layout rule against an abutting
# neighbour in the sign-off DRC, and get a free site on each side.
set spacing_file eco/strip/spacing.txt
set spaced {}
set spacing [open $spacing_file]
foreach line [split [read $spacing] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "eco: [lindex $line 0] in $spacing_file is not in the design"
    }
    lappend spaced $inst
}
close $spacing

# VIOLATIONS
extract_corners 8_eco_before
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load or fanout violations" $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![llength $spaced]} {
    puts "eco: nothing to mend"
    save_stage 8_eco
    exit
}

# CELLS BEFORE
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Only what fails is repaired, on the extracted parasitics, with the small
# hold margin of an ECO.
global_route -start_incremental
if {$electrical > 0} {
    repair_design
}
if {$setup_slack < 0} {
    repair_timing -setup -skip_pin_swap
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# LEGALIZATION
# Unchanged cells are locked, so that only new, resized and spaced ones move.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
foreach inst $spaced {
    set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED" && $inst ni $spaced} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
set report_dir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[check_antennas -report_file $report_dir/8_eco_antenna.rpt] > 0} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $report_dir/8_eco_antenna.rpt
}
filler_placement $fill_cells
global_connect
check_placement
save_stage 8_eco

extract_corners 8_eco
report_stage 8_eco
