source flow/setup.tcl
set ::clock_tree_built 1
open_stage 2_repair
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# Only nets without wires are routed: the patch's and those it changed.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/3_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNA REPAIR
# Long rerouted nets can break the rule again, and a round of diodes can
# leave some: repair and route until none is left, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $report_dir/3_route_antenna.rpt] == 0} break
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/3_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

save_stage 3_route
