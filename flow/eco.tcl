source flow/setup.tcl
set ::clock_tree_built 1
if {[info exists ::env(ECO_START)]} {
    set eco_start $::env(ECO_START)
}
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "12_eco"}]
open_stage $eco_start
set block [ord::get_db_block]

# VIOLATIONS
# With nothing to mend, the routed database is copied as it is, since the
# one in this session has been through extraction. The copy keeps the date
# of its source, so it gets the present one for make.
extract_corners ${eco_stage}_before
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load or fanout violations" $setup_slack $hold_slack $electrical]
if {$setup_slack >= $eco_setup_margin && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: nothing to mend"
    file copy -force $build_dir/$eco_start.odb $build_dir/$eco_stage.odb
    file mtime $build_dir/$eco_stage.odb [clock seconds]
    exit
}

# CELLS BEFORE
# Name, master and place of every cell, to tell what the repair changed.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Only what fails is repaired, with a small hold margin, so that the patch
# stays small.
global_route -start_incremental
run_hook before_eco_repair
if {$electrical > 0} {
    repair_design
}
if {$setup_slack < $eco_setup_margin} {
    # A block may aim above zero, for the sign-off extraction's difference.
    repair_timing -setup -skip_pin_swap {*}[expr {$eco_setup_margin > 0 ? [list -setup_margin $eco_setup_margin] : {}}]
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
set report_dir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/${eco_stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $report_dir/${eco_stage}_antenna.rpt
filler_placement $fill_cells
global_connect
save_stage $eco_stage

extract_corners $eco_stage
report_stage $eco_stage
