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
set reset_trunk_reach 600.0       ;# um from the copy to a bin that gets a trunk
set reset_trunk_bin 400.0         ;# um, side of a load bin
set ahb_input_buffer sky130_fd_sc_hd__buf_6

# CLOCK TREE
set routed_skew_limit 0.55        ;# ns at ss, 50 ps under the core limit
set useful_skew 0.4               ;# ns that the routed tree may spend on data paths
set channel_port_flops u_output.g_group*.group_chan_en*

# ECO
set eco_start 11_skew
set final_start 14_diodes
set eco_setup_margin 0.10         ;# ns, sign-off read 0.09 ns below the layout tool on run r23
set ahb_clock_step 0.23           ;# ns at ss that a clkbuf_4 adds before a few flops
set ahb_clock_hold_ratio 0.4      ;# ff delay of that buffer over its ss delay
set ahb_clock_past_latest 0.20    ;# ns at ss that an interface flop may come after the latest flop

# SPARE CELLS
set spare_clusters fast/clusters.txt
