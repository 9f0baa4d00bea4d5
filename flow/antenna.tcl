source flow/setup.tcl
set ::clock_tree_built 1
open_stage 8_groute

# ANTENNA REPAIR
# The margin keeps each net well under the ratio, since detailed routing
# can lengthen the lower layers that global routing planned.
global_route -start_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
global_route -end_incremental
check_placement
check_antennas

save_stage 9_antenna
