source flow/setup.tcl
read_db $::env(MASK_START)
read_constraints
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

proc db_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc plain_name {name} {
    string map [list "\\\[" "\[" "\\\]" "\]"] $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "patch: $name is not in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_sequential {master} {
    regexp {__(s?df[a-z]+|s?dlclkp|dlx[a-z]+)_\d+$} $master
}

proc is_clock_cell {master} {
    regexp {__(clkbuf|clkinv|clkdlybuf)} $master
}

# Nearest entry of a list of {x y value} to a point.
proc nearest {x y entries} {
    set best {}
    set best_distance inf
    foreach entry $entries {
        lassign $entry entry_x entry_y value
        set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $value
        }
    }
    return $best
}

# Nets whose pins change are kept to have their wires destroyed.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# FILL
# Every stage from here places or routes, and fill goes back at the end.
remove_fillers
global_route -start_incremental

# EDIT LIST
set registers_file $build_dir/database_registers.txt
set out [open $registers_file w]
foreach inst [$block getInsts] {
    if {[is_sequential [[$inst getMaster] getName]]} {
        puts $out [plain_name [$inst getName]]
    }
}
close $out
set patch_file $build_dir/patch.txt
puts [exec python3 eco/mask/cones.py --netlist $::env(MASK_NETLIST) --database-registers $registers_file \
    --changed eco/mask/changed.txt --out $patch_file --list $build_dir/registers.txt]
set edits {}
set in [open $patch_file]
foreach line [split [read $in] \n] {
    if {$line ne ""} {
        lappend edits [split $line " "]
    }
}
close $in

# ACTIVE COPY GATES
# The active copies of the mask load with the active plane, so the netlist
# clocks them from the group's active gate. Each group's copies get a copy
# of that gate of their own, as the tree builder clones gates: on the
# active gate's leaves, two of them and their wire took released leaves to
# 171 ps of clock slew at tt against the 150 ps limit.
set copy_gates {}
set edits [lmap edit $edits {
    if {[lindex $edit 0] eq "clock" && [lindex $edit 3] eq "gated"} {
        set source [lindex $edit 4]
        set copy clone_mask_[string map {. _ [ _ ] _} $source]
        dict set copy_gates $copy $source
        lset edit 3 new
        lset edit 4 $copy
    }
    set edit
}]

# OLD CONES
# The changed registers let go of their data cones, and every gate left
# without a reader goes, back to the registers, ports and macros. Input
# port buffers stay, since the new cones read the ports through them.
set removed {}
proc sweep {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_sequential [$master getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
                return
            }
        }
        lappend drivers $inst
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set read 0
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                set read 1
            } else {
                lappend inputs $input
            }
        }
        if {$read} continue
        lappend ::removed [$inst getName]
        set input_names [lsort -unique [lmap input $inputs { $input getName }]]
        odb::dbInst_destroy $inst
        foreach name $input_names {
            set input [[ord::get_db_block] findNet $name]
            if {$input ne "NULL"} {
                touch $input
                sweep $input
            }
        }
    }
}
set old_nets {}
foreach edit $edits {
    if {[lindex $edit 0] ne "disconnect"} continue
    set iterm [[find_inst [lindex $edit 1]] findITerm [lindex $edit 2]]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        lappend old_nets [$net getName]
    }
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        touch $net
        sweep $net
    }
}
puts "patch: [llength $old_nets] data pins released, [llength $removed] gates without a reader removed"

# NEW CELLS AND NETS
# New flip-flops are scan flops, as everywhere in the layout.
set created {}
set new_flops {}
set new_gates {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell {
            lassign $edit - name master_name kind
            if {$kind eq "flop"} {
                regsub {__(df[a-z]+_\d+)$} $master_name {__s\1} master_name
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "patch: no cell $master_name for $name"
            }
            set inst [odb::dbInst_create $block $master [db_name $name]]
            if {$inst eq "NULL"} {
                error "patch: $name could not be created"
            }
            dict set created [$inst getName] $inst
            switch $kind {
                flop { lappend new_flops $inst }
                gate { if {[string match *sdlclkp* $master_name]} { lappend new_gates $inst } }
            }
        }
        net {
            set name [lindex $edit 1]
            if {[$block findNet $name] ne "NULL"} {
                error "patch: net $name is already in the database"
            }
            odb::dbNet_create $block $name
        }
    }
}

# CONNECTIONS
# A port read by the old cones through an input buffer is read at the
# buffer's output, where the old cones read it. Hold repair made some of
# those buffers delay cells, and repair in the strip revision made one a
# bufbuf_8 (ahb_haddr[3], which the sign-off then found meeting logic).
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "patch: no port $name"
    }
    set net [$bterm getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} break
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] eq "NULL"} break
        set net [$output getNet]
    }
    return $net
}

proc source_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            return [$block findNet [lindex $args 0]]
        }
        port {
            return [port_net [lindex $args 0]]
        }
        reg - macro {
            lassign $args name pin
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch: $name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "mask_eco_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "patch: unknown source $kind"
}

set later {}
foreach edit $edits {
    switch [lindex $edit 0] {
        connect {
            set args [lassign $edit - name pin kind]
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch: $name has no pin $pin"
            }
            attach $iterm [source_net $kind {*}$args]
        }
        clock - like {
            lappend later $edit
        }
    }
}
dict for {copy source} $copy_gates {
    set active [find_inst $source]
    set inst [odb::dbInst_create $block [$active getMaster] $copy]
    dict set created [$inst getName] $inst
    lappend new_gates $inst
    foreach pin {CLK GATE SCE} {
        attach [$inst findITerm $pin] [[$active findITerm $pin] getNet]
    }
    [$inst findITerm GCLK] connect [odb::dbNet_create $block ${copy}_clock]
}
puts "patch: [dict size $created] cells added, [llength $new_flops] flops and [llength $new_gates] clock gates"

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, each net's
# pins weighted by one over the net's other pins, new cells following the
# released ones over a few rounds. Output stage registers
# join the fence of their channel group, and so does every new gate that
# lands in the output band, since the fences cover the whole band.
set new_insts [dict values $created]
set position {}
set core [$block getCoreArea]
set start [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
    dict set position $inst $start
}
set placement_rounds 30

for {set round 0} {$round < $placement_rounds} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set pins [$net getITerms]
            set bterms [$net getBTerms]
            set count [expr {[llength $pins] + [llength $bterms]}]
            if {$count > 40} continue
            set pin_weight [expr {1.0 / ($count - 1)}]
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $position $other_inst]} {
                    lassign [dict get $position $other_inst] x y
                } else {
                    lassign [center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $pin_weight * $x}]
                set sum_y [expr {$sum_y + $pin_weight * $y}]
                set weight [expr {$weight + $pin_weight}]
            }
            foreach bterm $bterms {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + $pin_weight * ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + $pin_weight * ([$box yMin] + [$box yMax]) / 2}]
                set weight [expr {$weight + $pin_weight}]
            }
        }
        if {$weight > 0} {
            dict set position $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
}
# A new clock gate drives its flops without a tree, so they are drawn
# together round their mean place: spread over their group, 16 mask flops
# gave a clock slew of 239 ps at tt against the 150 ps limit.
set gate_flops {}
foreach edit $later {
    lassign $edit kind name - source_kind source
    if {$kind eq "clock" && $source_kind eq "new"} {
        dict lappend gate_flops $source [find_inst $name]
    }
}
dict for {source members} $gate_flops {
    set gate [find_inst $source]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign [dict get $position $member] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach member [list $gate {*}$members] {
        dict set position $member $middle
    }
}

set fences {}
foreach group [$block getGroups] {
    if {[regexp {^output_group_(\d+)$} [$group getName] -> index]} {
        set region [$group getRegion]
        set box [lindex [$region getBoundaries] 0]
        dict set fences $index [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fenced 0
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set index -1
    if {![regexp {^(?:u_output\.g_group\\\[|clone_mask_u_output_g_group_)(\d+)} [$inst getName] -> index]} {
        dict for {fence entry} $fences {
            lassign $entry group x_low y_low x_high y_high
            if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
                set index $fence
            }
        }
    }
    if {[dict exists $fences $index]} {
        lassign [dict get $fences $index] group x_low y_low x_high y_high
        $group addInst $inst
        set x [expr {min(max($x, $x_low), $x_high - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, $y_low), $y_high - [[$inst getMaster] getHeight])}]
        incr fenced
    }
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
puts "patch: $fenced new cells in the channel group fences"

# SOURCE BUFFER TREES
# A released register or port that drives many pins reaches them through a
# tree of buffers. Each new input joins the net of that tree whose driver is
# nearest, rather than loading the root across the die.
proc buffer_tree {net} {
    set found {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend found [list {*}[center [$driver getInst]] $net]
        } elseif {[llength [$net getBTerms]]} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend work [$output getNet]
                }
            }
        }
    }
    return $found
}
set trees {}
set moved_loads 0
foreach inst $new_insts {
    if {[dict exists $copy_gates [$inst getName]]} continue
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [string match mask_eco_* [$net getName]]} continue
        set root [$net getName]
        if {![dict exists $trees $root]} {
            dict set trees $root [buffer_tree $net]
        }
        set best [nearest $x $y [dict get $trees $root]]
        if {$best ne $net} {
            attach $iterm $best
            incr moved_loads
        }
    }
}

puts "patch: $moved_loads new inputs moved to a nearer net of their source's buffer tree"

# CLOCK LEAVES
# Leaf nets are those driven by a clock buffer with flip-flops on them,
# found below the clock port or below a gate and its copies. A net that
# feeds only clock gates lies higher in the tree, and a flop there was
# 1.2 ns early.
proc leaf_nets {net} {
    set found {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[is_clock_cell $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend work [$output getNet]
                    }
                }
            } elseif {[regexp {__s?df} $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [is_clock_cell [[[$driver getInst] getMaster] getName]]} {
                set x 0
                set y 0
                set count 0
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    lassign [center [$load getInst]] load_x load_y
                    incr x $load_x
                    incr y $load_y
                    incr count
                }
                lappend found [list [expr {$x / $count}] [expr {$y / $count}] $net]
            }
        }
    }
    return $found
}

proc gate_copies {name} {
    set copies [list [find_inst $name]]
    set mangled [string map {. _ [ _ ] _} $name]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "clone_*_$mangled" [$inst getName]]} {
            lappend copies $inst
        }
    }
    return $copies
}

# A leaf takes at most two new flops while a leaf nearby has room: with
# every new flop of the AHB slave on its nearest leaf, that leaf's clock
# slew reached 291 ps at tt against the 150 ps limit.
set leaf_room 2
set leaf_added {}
proc open_leaf {x y entries} {
    global leaf_room leaf_added
    set sorted [lsort -real -index 0 [lmap entry $entries {
        lassign $entry entry_x entry_y net
        list [expr {abs($entry_x - $x) + abs($entry_y - $y)}] $net
    }]]
    for {set room $leaf_room} {1} {incr room} {
        foreach entry $sorted {
            set net [lindex $entry 1]
            set name [$net getName]
            if {![dict exists $leaf_added $name] || [dict get $leaf_added $name] < $room} {
                dict incr leaf_added $name
                return $net
            }
        }
        if {![llength $sorted]} {
            return ""
        }
    }
}

set root_leaves {}
set gated_leaves {}
set clocked 0
foreach edit $later {
    if {[lindex $edit 0] ne "clock"} continue
    lassign $edit - name pin kind source
    set inst [find_inst $name]
    lassign [center $inst] x y
    switch $kind {
        root {
            if {![dict exists $root_leaves $source]} {
                dict set root_leaves $source [leaf_nets [[$block findBTerm $source] getNet]]
            }
            set net [open_leaf $x $y [dict get $root_leaves $source]]
        }
        gated {
            if {![dict exists $gated_leaves $source]} {
                set leaves {}
                foreach copy [gate_copies $source] {
                    lappend leaves {*}[leaf_nets [[$copy findITerm GCLK] getNet]]
                }
                dict set gated_leaves $source $leaves
            }
            set net [open_leaf $x $y [dict get $gated_leaves $source]]
        }
        new {
            set net [[[find_inst $source] findITerm GCLK] getNet]
        }
    }
    if {$net eq ""} {
        error "patch: no clock leaf for $name ($kind $source)"
    }
    attach [$inst findITerm $pin] $net
    incr clocked

    # A flop on a core leaf moves next to the leaf's driver: placed by its
    # data pins alone, such flops lengthened their leaves, and one leaf of
    # the frame buffer came out 0.26 ns later.
    if {$kind eq "root" && [string match *sdf* [[$inst getMaster] getName]]} {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        $inst setLocation $driver_x $driver_y
    }
}
puts "patch: $clocked new clock pins joined their leaf nets"

# RESETS AND TEST ENABLES
# Each joins the net of the nearest released register that shares it in
# the netlist.
foreach edit $later {
    if {[lindex $edit 0] ne "like"} continue
    set candidates [lassign $edit - name pin]
    set inst [find_inst $name]
    lassign [center $inst] x y
    set entries {}
    foreach candidate $candidates {
        set other [find_inst $candidate]
        set net [[$other findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend entries [list {*}[center $other] $net]
        }
    }
    attach [$inst findITerm $pin] [nearest $x $y $entries]
}

# SCAN
# A new flop goes into a core chain right behind the nearest released scan
# flop on its own leaf net, or behind the nearest one where its leaf has
# none, and takes that flop's test enable. Equal clocks keep the shift
# path free of hold buffers. No flop goes after the last of a chain, so
# that the scan outputs keep their nets.
set chain_of {}
set chain_lists {}
set in [open $::env(SCAN_CHAINS)]
foreach line [split [read $in] \n] {
    if {[llength [split $line " "]] != 2} continue
    lassign [split $line " "] chain name
    dict set chain_of $name $chain
    dict lappend chain_lists $chain $name
}
close $in
set chain_flops {}
set chain_flops_by_clock {}
dict for {chain names} $chain_lists {
    if {$chain == 0} continue
    foreach name [lrange $names 0 end-1] {
        set inst [find_inst $name]
        if {[regexp {__sdf(rtn|bbn)_} [[$inst getMaster] getName]]} continue
        set entry [list {*}[center $inst] $inst]
        lappend chain_flops $entry
        dict lappend chain_flops_by_clock [[[$inst findITerm CLK] getNet] getName] $entry
    }
}
set inserted 0
foreach inst $new_flops {
    lassign [center $inst] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $chain_flops_by_clock $clock]} {
        set previous [nearest $x $y [dict get $chain_flops_by_clock $clock]]
    } else {
        set previous [nearest $x $y $chain_flops]
    }
    set previous_name [plain_name [$previous getName]]
    set chain [dict get $chain_of $previous_name]
    set names [dict get $chain_lists $chain]
    set index [lsearch -exact $names $previous_name]
    set successor [[find_inst [lindex $names [expr {$index + 1}]]] findITerm SCD]
    set link [$successor getNet]
    attach $successor [[$inst findITerm Q] getNet]
    attach [$inst findITerm SCD] $link
    attach [$inst findITerm SCE] [[$previous findITerm SCE] getNet]
    dict set chain_lists $chain [linsert $names [expr {$index + 1}] [plain_name [$inst getName]]]
    incr inserted
}
set out [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_lists]] {
    foreach name [dict get $chain_lists $chain] {
        puts $out "$chain $name"
    }
}
close $out
puts "patch: $inserted new flops stitched into the core chains"

# LEGALIZATION
# Released cells are locked, so that only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $created [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# WIRES OF CHANGED NETS
set destroyed 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "patch: [dict size $touched] nets changed, $destroyed wires destroyed"
global_route -end_incremental

# CELLS ADDED AND REMOVED
set out [open $build_dir/swept_cells.txt w]
foreach name [lsort $removed] {
    puts $out $name
}
close $out
set out [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $out $name
    }
}
close $out
set out [open $build_dir/added_cells.txt w]
foreach name [lsort [dict keys $created]] {
    puts $out $name
}
close $out

global_connect
save_stage 1_patch
