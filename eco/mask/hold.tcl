source flow/setup.tcl
set ::clock_tree_built 1
open_stage 4_skew
set block [ord::get_db_block]

# VIOLATIONS
# New flops on gated leaf nets and the leaf buffers move clock edges, so
# hold is judged again on extracted parasitics. The constraints are read
# again on them, so that the port budgets count from the register that is
# nearest the mean arrival on these parasitics.
extract_corners 5_hold_before
read_constraints
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "hold: setup %.3f ns, hold %.3f ns, %d slew, load or fanout violations" $setup_slack $hold_slack $electrical]
# The AHB ready path lost 10 to 20 ps to its routes and missed setup at
# sign-off by 0.4 ps, so setup is mended to a small margin on these
# parasitics.
set setup_margin 0.03                   ;# ns at ss
# The router's extraction read two patch gates' inputs under the 1.5 ns
# slew limit that sign-off found them 5 to 33 ps over, so the ECO's nets are
# always repaired, to a margin.

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Released cells and clock nets are kept as they are, so repair buffers
# data nets and sizes only the ECO's own cells, and moves no cell. Hold
# repair pads only the ends that miss the margin: without that it padded
# 1326 released paths for 16 that failed.
set own {}
foreach list_file [list $build_dir/added_cells.txt $build_dir/repair_cells.txt] {
    set in [open $list_file]
    foreach name [split [read $in] \n] {
        if {$name ne ""} {
            dict set own $name 1
        }
    }
    close $in
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $own [$inst getName]] && ![string match clock_skew* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
            $net setDoNotTouch 1
            lappend held $net
            break
        }
    }
}
# Nets driven by released cells are held too, so that the margin of the
# ECO's own nets, which sign-off read up to 3% over the slew limit, costs
# released nets nothing. Released cells that the repair stage sized down
# drive nets of the ECO's too, since their slew has grown.
set resized {}
set in [open $build_dir/resized_cells.txt]
foreach name [split [read $in] \n] {
    if {$name ne ""} {
        dict set resized $name 1
    }
}
close $in
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        set driver [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && ![dict exists $own $driver] && ![dict exists $resized $driver]} {
            $net setDoNotTouch 1
            lappend held $net
            break
        }
    }
}
global_route -start_incremental
set electrical_margin 25                ;# percent, for the ECO's own nets
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -skip_placing_again
}
if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}
foreach object $held {
    $object setDoNotTouch 0
}

# LEGALIZATION AND ROUTE
# Cells that kept their master and place are locked while the new and
# resized ones are legalized, and the nets of every changed cell are routed
# again.
set report_dir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
proc route_changes {before} {
    global block bottom_layer top_layer report_dir diode_cell antenna_margin
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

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
    puts "hold: [dict size $changed] nets routed again"
    global_route -end_incremental
    global_connect

    detailed_route -output_drc $report_dir/5_hold_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas -report_file $report_dir/5_hold_antenna.rpt] == 0} break
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
        detailed_route -output_drc $report_dir/5_hold_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    }
}
route_changes $before

# ELECTRICAL ON ROUTED WIRES
# Detours of the new routes took released nets over the slew limit in the
# strip revision (group_select[89] at 1.53 ns at ss). Such nets get buffers,
# with every cell held, and are routed again.
extract_corners 5_hold_routed
read_constraints
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "hold: $electrical slew or load violations on the routed wires"
if {$electrical > 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    repair_design
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    route_changes $before
}
save_stage 5_hold
