source flow/setup.tcl
read_db $::env(BASE_DATABASE)
read_constraints
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL AND WIRES
# Every signal net is routed again, so the base routes go with the fill.
remove_fillers
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

# OUTLINE
# The die loses the strip, and the core its rows in the strip and in the
# margin above it. Rows and tracks keep the base coordinates.
set base_die [$block getDieArea]
set base_core [$block getCoreArea]
set shift [expr {round($die_bottom * $dbu) - [$base_die yMin]}]
if {$shift <= 0} {
    error "strip: die bottom $die_bottom um is not above the base die"
}
set die_floor [expr {[$base_die yMin] + $shift}]
set core_floor [$base_core yMax]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $die_floor + round($core_margin_y * $dbu) && $y < $core_floor} {
        set core_floor $y
    }
}
$block setDieArea [odb::new_Rect [$base_die xMin] $die_floor [$base_die xMax] [$base_die yMax]]
$block setCoreArea [odb::new_Rect [$base_core xMin] $core_floor [$base_core xMax] [$base_core yMax]]
set rows_removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < $core_floor} {
        odb::dbRow_destroy $row
        incr rows_removed
    }
}
puts [format "strip: die from y %.2f, core from y %.2f, %d rows removed" \
    [expr {double($die_floor) / $dbu}] [expr {double($core_floor) / $dbu}] $rows_removed]

# TRACKS
# Horizontal tracks below the new die edge are dropped, the rest stay.
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set columns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend columns [$grid getGridPatternX $index]
    }
    set lines {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lassign [$grid getGridPatternY $index] origin count step
        set dropped [expr {max(0, ($die_floor - $origin + $step - 1) / $step)}]
        lappend lines [list [expr {$origin + $dropped * $step}] [expr {$count - $dropped}] $step]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $columns {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $lines {
        $grid addGridPatternY {*}$pattern
    }
}

# SOUTH PINS
# Each pin shape on the base die's south edge moves north with the edge,
# on its own layer and at its own x.
set south_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] yMin] != [$base_die yMin]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                [$box xMax] [expr {[$box yMax] + $shift}]
            odb::dbBox_destroy $box
        }
    }
    incr south_pins
}
puts "strip: $south_pins south pins moved north by [expr {double($shift) / $dbu}] um"

# TAPS IN THE STRIP
set taps_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell && [lindex [$inst getLocation] 1] < $core_floor} {
        odb::dbInst_destroy $inst
        incr taps_removed
    }
}
puts "strip: $taps_removed taps removed"

# POWER GRID
# Rails, vias and straps below the lowest rail of the new core go, and the
# straps that cross it are cut there. The met5 straps in the strip lose
# their pins, and the rest of the grid stays as it was.
set grid_floor [expr {$core_floor - round($rail_width * $dbu / 2)}]
foreach supply {VPWR VGND} {
    set net [$block findNet $supply]
    set removed 0
    set cut 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape yMax] <= $grid_floor} {
                odb::dbSBox_destroy $shape
                incr removed
            } elseif {[$shape yMin] < $grid_floor} {
                if {[$shape isVia]} {
                    error "strip: $supply via at ([$shape xMin], [$shape yMin]) crosses the lowest rail"
                }
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] $grid_floor [$shape xMax] [$shape yMax] \
                    [$shape getWireShapeType] [$shape getDirection]
                odb::dbSBox_destroy $shape
                incr cut
            }
        }
    }
    set pins_removed 0
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] <= $die_floor} {
                odb::dbBox_destroy $box
                incr pins_removed
            }
        }
    }
    puts "strip: $supply lost $removed shapes and $pins_removed pin shapes, $cut straps cut at the lowest rail"
}

# OUTPUT STAGE REGIONS
# The channel groups' regions move north with the south edge. A region's
# box cannot be changed, so each region is made again under its own name.
set band_top 0
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {[lsearch -index 1 -integer $boxes [$base_core yMin]] < 0} continue
    set name [$region getName]
    set type [$region getRegionType]
    set groups [$region getGroups]
    foreach group $groups {
        $region removeGroup $group
    }
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        set band_top [expr {max($band_top, $y_high)}]
        odb::dbBox_create $region $x_low [expr {max($core_floor, $y_low + $shift)}] $x_high [expr {$y_high + $shift}]
    }
    foreach group $groups {
        $region addGroup $group
    }
}
if {$band_top == 0} {
    error "strip: no region starts at the base core's south edge"
}
set new_band_top [expr {$band_top + $shift}]

# CELLS
# Cells of the channel groups are squeezed from the base band into the new
# one. Cells south of the lowest SRAM, outside the groups, go from the base
# core edge up to that SRAM into the room above the new band. Order is kept
# in both, so that legalization moves each cell only a little.
set macro_floor [$base_core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_floor [expr {min($macro_floor, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
    }
}
if {$macro_floor <= $new_band_top} {
    error "strip: an SRAM reaches down into the output stage band"
}
proc squeeze {y from_low from_high to_low to_high} {
    set y [expr {min(max($y, $from_low), $from_high)}]
    expr {round($to_low + double($y - $from_low) * ($to_high - $to_low) / ($from_high - $from_low))}
}
set moved_cells 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {[$inst getGroup] ne "NULL"} {
        set y [squeeze $y [$base_core yMin] [expr {$band_top - $height}] $core_floor [expr {$new_band_top - $height}]]
    } elseif {$y < $macro_floor} {
        set y [squeeze $y [$base_core yMin] $macro_floor $new_band_top $macro_floor]
    } else {
        continue
    }
    $inst setLocation $x $y
    incr moved_cells
}
puts "strip: $moved_cells cells moved north"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# SUPPLY CHECK
check_power_grid -net VPWR
check_power_grid -net VGND

report_design_area
save_stage 1_cut
