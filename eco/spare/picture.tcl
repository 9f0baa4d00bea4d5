source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# SPARE CLUSTERS
# Each cluster is marked by a box 30 um larger than its cells, drawn as a
# placement blockage in this session only. The tap buffers, which stand at their
# clock nets, are left out.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster cell] || $cell eq "clock0"} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {30 * [$block getDbUnitsPerMicron]}]
dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# PICTURE
# Wires are hidden, so that the cluster boxes show among the SRAMs.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Blockages/Placement true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
