source flow/setup.tcl
set ::clock_tree_built 1
open_stage 7_repair
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/8_groute_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
wire_model max
estimate_parasitics -global_routing
run_hook after_global_route
repair_design
repair_timing -setup -skip_pin_swap
wire_model min
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
# and2_0 beside a buf_1 breaks npc.2, which only the sign-off decks saw (two
# port buffers at the east edge). Its cells keep a site clear from here on,
# which this legalization gives them without touching the built tree.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental

report_stage 8_groute {estimate_parasitics -global_routing}
save_stage 8_groute
