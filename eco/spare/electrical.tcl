source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_hold
set block [ord::get_db_block]

# SLEW ON THE KIT'S EXTRACTION
# The router rerouted a released enable net of 800 um beside the ECO's
# routes, and sign-off read 1.532 ns at its clock gate pins where the
# router's own extraction saw no violation. The slews are therefore read by
# OpenROAD with the kit's max rules and via resistances, and nets within the
# margin of the limit get buffers here.
set slew_def $build_dir/5_hold.def
set slew_file $build_dir/5_hold_slews.txt
write_def $slew_def
exec env SLEW_DEF=$slew_def SLEW_FILE=$slew_file SLEW_MARGIN=3 \
    openroad -no_splash -threads $::env(THREADS) -exit eco/spare/slew_read.tcl > $build_dir/5_hold_slews.log 2>@1
set nets {}
set in [open $slew_file]
foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
        lassign $line name slew
        set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {$net eq "NULL"} {
            error "electrical: net $name of the slew read is not in the database"
        }
        dict set nets [$net getName] $net
        puts "electrical: $name at $slew ns"
    }
}
close $in
puts "electrical: [dict size $nets] nets near the slew limit"
if {![dict size $nets]} {
    save_stage 5_hold
    exit
}

# BUFFERS
# Every cell and every other net is held, so that only the nets read near
# the limit are buffered, to a margin that the router's extraction needs.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    $inst setDoNotTouch 1
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
extract_corners 5_hold_slews
read_constraints
global_route -start_incremental
repair_design -slew_margin 20
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held {
    $net setDoNotTouch 0
}

# LEGALIZATION AND ROUTE
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[dict exists $before [$inst getName]]} continue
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
puts "electrical: [expr {[llength [$block getInsts]] - [dict size $before]}] buffers, [dict size $changed] nets routed again"
global_route -end_incremental
global_connect
set report_dir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/5_hold_electrical_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $report_dir/5_hold_electrical_antenna.rpt] == 0} break
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/5_hold_electrical_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
save_stage 5_hold
