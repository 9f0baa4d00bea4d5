source flow/setup.tcl
set ::clock_tree_built 1
open_stage 3_repair
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/4_groute_congestion.rpt -verbose

# TREE ON GLOBAL ROUTES
global_route -start_incremental
wire_model max
estimate_parasitics -global_routing
run_hook after_global_route

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -skip_pin_swap
wire_model min
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental

# ANTENNA REPAIR
# The margin keeps each net well under the ratio, since detailed routing
# can lengthen the lower layers that global routing planned.
global_route -start_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
global_route -end_incremental
check_placement
check_antennas

report_stage 4_groute {estimate_parasitics -global_routing}
save_stage 4_groute
