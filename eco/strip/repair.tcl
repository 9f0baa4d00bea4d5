source flow/setup.tcl
set ::clock_tree_built 1
open_stage 2_clock

# CORE RESET BRANCH
# The output stage and the cells under the gain SRAMs moved north, and the
# reset tree of the base layout, repaired again, reached the AHB slave 0.95 ns
# late. It is planned anew, with the near branch kept in place.
source flow/reset_branch.tcl
core_reset_branch $reset_branch_reach $reset_branch_cell 1

# ELECTRICAL REPAIR
wire_model max
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup -skip_pin_swap

# HOLD REPAIR
wire_model min
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# SETUP AFTER HOLD
wire_model max
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

report_stage 3_repair {estimate_parasitics -placement}
save_stage 3_repair
