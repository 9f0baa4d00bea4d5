source flow/setup.tcl
open_stage 4_stitch

# PORT BUFFERS
buffer_ports

# CORE RESET BRANCH
# The branch buffer is left free here. Kept in place by dont_touch, it cost
# 0.45 ns of setup and 0.14 ns of skew on the routed layout in a trial (run
# r12), while the free one served the AHB slave in time once repaired.
source flow/reset_branch.tcl
if {$reset_branch_reach > 0} {
    core_reset_branch $reset_branch_reach $reset_branch_cell 0
}

# ELECTRICAL REPAIR
# This also builds the buffer tree of scan_en, which reaches every flop.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 $tie_cell/HI
repair_tie_fanout -separation 2 $tie_cell/LO

# SETUP REPAIR
# Setup repair keeps the logic as synthesized.
repair_timing -setup -skip_pin_swap

# LEGALIZATION
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement

# SUPPLY CHECK
check_power_grid -net VPWR
check_power_grid -net VGND
run_hook after_detail_place

save_stage 5_place
write_def $build_dir/5_place.def
