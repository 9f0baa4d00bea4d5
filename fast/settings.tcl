# CONSTRAINTS
set func_sdc constraints/fast_func.sdc

# FLOORPLAN
# The strip outline of release 1.0's strip revision.
set die_bottom 40.0

# AHB INTERFACE FENCE
# The slave's port flops sit beside the AHB pins on the east edge, whose
# span runs from 234.94 to 737.46 um.
set ahb_fence_width 80.0
set ahb_fence_bottom 225.0
set ahb_fence_top 750.0

# PLACEMENT
# Only the synchronizer's first stage stays at the east edge. Its copies of
# the second stage follow their regions' loads.
set reset_anchor_cells u_core_reset_sync.meta*
set reset_branch_reach 0

# CLOCK TREE
set channel_port_flops u_output.g_group*.group_chan_en*

# ECO
set eco_start 11_skew

# SPARE CELLS
set spare_clusters fast/clusters.txt
