source flow/setup.tcl
set ::clock_tree_built 1
open_stage 10_route

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage 11_fill

# TIMING ON EXTRACTED WIRES
extract_corners 11_fill
report_stage 11_fill
