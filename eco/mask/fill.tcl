source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_hold

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage 6_fill

# TIMING ON EXTRACTED WIRES
extract_corners 6_fill
read_constraints
report_stage 6_fill
