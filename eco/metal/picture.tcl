source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# USED SPARES
# Each cluster with a spare in the connection list is marked by a box 40 um
# larger than its used cells, drawn as a placement blockage in this session
# only.
set block [ord::get_db_block]
set used {}
set in [open $::env(METAL_LIST)]
foreach line [split [read $in] \n] {
    if {[regexp {^(spare_\d+_\w+)\s} $line -> name]} {
        dict set used $name 1
    }
}
close $in
set boxes {}
dict for {name -} $used {
    regexp {^spare_(\d+)_} $name -> cluster
    set box [[$block findInst $name] getBBox]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    puts "picture: cluster $cluster marked"
}

# PICTURE
# Wires are hidden, so that the boxes show among the SRAMs.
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
