source flow/setup.tcl
set ::clock_tree_built 1
open_stage 1_connect
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# Only nets without wires are routed: those in the connection list.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/2_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# No diode may be added. A violation stops the build, to be mended in the
# list with a layer change or the cluster's spare diode.
set violations [check_antennas -report_file $report_dir/2_route_antenna.rpt]
if {$violations > 0} {
    error "metal: $violations antenna violations after routing"
}

save_stage 2_route
