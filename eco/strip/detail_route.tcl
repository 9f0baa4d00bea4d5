source flow/setup.tcl
set ::clock_tree_built 1
open_stage 4_groute
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
run_hook after_detail_route

# ANTENNA CHECK
# Rerouted nets can break the rule again: repair and route once more.
if {[check_antennas -report_file $report_dir/5_route_antenna.rpt] > 0} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $report_dir/5_route_antenna.rpt
}

save_stage 5_route
