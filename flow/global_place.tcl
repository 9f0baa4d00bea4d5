source flow/setup.tcl
open_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESET SYNCHRONIZER
# The core reset synchronizer is held beside its pin on the east edge while
# the cells spread. The placer would pull it towards the middle of the flops
# that it resets, and the fabric's reset would then miss its recovery time
# on the long way there. Its tree has a whole cycle from the synchronizer.
set reset_flops [get_cells -quiet $reset_anchor_cells]
if {![llength $reset_flops]} {
    error "placement: no core reset synchronizer found"
}
lassign [[[$block findBTerm core_rst_n] getBBox] ll] pin_x pin_y
set core_right [[$block getCoreArea] xMax]
set anchored {}
foreach cell $reset_flops {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation [expr {$core_right - round(20 * $dbu) - [[$inst getMaster] getWidth]}] $pin_y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
}

# OUTPUT STAGE GROUPS
# Each group of 16 channels keeps its port flops, active planes, select
# register and the shadow planes of its channels in the south band under its
# own pins. Left alone, the placer gathers the whole output stage round the
# read bus, far from most of the channel pins.
proc channel_group {name} {
    if {[regexp {^u_output\.chan_en\[(\d+)\]} $name -> channel]} {
        return [expr {$channel / 16}]
    }
    if {[regexp {^u_output\.g_group\[(\d+)\]\.} $name -> group]} {
        return $group
    }
    if {[regexp {^u_output\.group_select\[(\d+)\]} $name -> bit]} {
        return [expr {$bit / 11}]
    }
    if {[regexp {^u_output\.g_colour\[(\d+)\]\.g_half\[(\d+)\]\.g_segment\[\d+\]\.plane\[(\d+)\]} $name -> colour half index]} {
        return [expr {(3 * (32 * $half + $index) + $colour) / 16}]
    }
    return -1
}
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($output_band * $dbu)}]
set edges [list [$core xMin]]
for {set group 1} {$group < 12} {incr group} {
    set west [[[$block findBTerm "chan_en\[[expr {16 * $group - 1}]\]"] getBBox] xMax]
    set east [[[$block findBTerm "chan_en\[[expr {16 * $group}]\]"] getBBox] xMin]
    lappend edges [expr {($west + $east) / 2}]
}
lappend edges [$core xMax]
for {set group 0} {$group < 12} {incr group} {
    set region [odb::dbRegion_create $block output_group_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [lindex $edges $group] [$core yMin] [lindex $edges [expr {$group + 1}]] $band_top
    set fence($group) [odb::dbGroup_create $region output_group_$group]
}
set grouped 0
foreach cell [get_cells u_output.*] {
    set group [channel_group [get_full_name $cell]]
    if {$group >= 0} {
        $fence($group) addInst [$block findInst [get_full_name $cell]]
        incr grouped
    }
}
if {$grouped == 0} {
    error "placement: no output stage cell matches a channel group"
}
puts "placement: $grouped output stage cells kept in 12 channel groups"

run_hook before_global_place

# GLOBAL PLACEMENT
# The chains are still open here, so the placer sees only functional nets.
# It leaves the netlist as it is, for the chains are stitched on it.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

run_hook after_global_place
save_stage 3_global
