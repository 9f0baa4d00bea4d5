source flow/setup.tcl
open_stage 3_global
set block [ord::get_db_block]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# SEGMENTS
# A flip-flop whose output feeds only the data pin of one other flip-flop of
# its domain, directly or through buffers, is stitched right ahead of it. So
# a synchronizer stage keeps a single reader, and no chain ends on a first
# stage.
proc readers {net} {
    set found {}
    if {[llength [$net getBTerms]]} {
        lappend found PORT
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[readers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc nearest_reader {inst readers members} {
    lassign [$inst getLocation] x y
    set best {}
    set best_distance inf
    foreach reader $readers {
        set reader_inst [$reader getInst]
        if {[[$reader getMTerm] getName] ne "D" || ![dict exists $members [$reader_inst getName]]} continue
        lassign [$reader_inst getLocation] reader_x reader_y
        set distance [expr {abs($reader_x - $x) + abs($reader_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $reader]
            set best_distance $distance
        }
    }
    return $best
}

proc segments {cells} {
    set block [ord::get_db_block]
    set members {}
    foreach cell $cells {
        if {[string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} {
            dict set members [[$block findInst [get_full_name $cell]] getName] 1
        }
    }
    set next {}
    set has_previous {}
    dict for {name _} $members {
        set net [[[$block findInst $name] findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set found [readers $net]
        if {"PORT" in $found} continue
        if {[llength $found] > 1} {
            # A synchronizer's first stage with a second stage in each
            # region goes right ahead of the nearest of them.
            if {![regexp {\.meta(\[|\$|$)} $name]} continue
            set found [nearest_reader [$block findInst $name] $found $members]
            if {![llength $found]} continue
        }
        set reader [lindex $found 0]
        set reader_name [[$reader getInst] getName]
        if {[[$reader getMTerm] getName] ne "D" || ![dict exists $members $reader_name]} continue
        dict set next $name $reader_name
        dict set has_previous $reader_name 1
    }
    set found {}
    dict for {name _} $members {
        if {[dict exists $has_previous $name]} continue
        set segment [list $name]
        while {[dict exists $next [lindex $segment end]]} {
            lappend segment [dict get $next [lindex $segment end]]
        }
        lappend found $segment
    }
    return $found
}

# Place of a segment: its first flop, and whether its clock edge is falling.
proc segment_key {segment} {
    set inst [[ord::get_db_block] findInst [lindex $segment 0]]
    lassign [$inst getLocation] x y
    set falling [regexp {__sdf(rtn|bbn)_} [[$inst getMaster] getName]]
    list $x $y $falling
}

# Orders one chain out along its upper half and back along its lower half,
# so that both ends lie at the west edge beside the scan pins. Falling-edge
# flops lead, so that every flop adds one shift cycle.
proc chain_order {segments} {
    set keyed [lmap segment $segments { list {*}[segment_key $segment] $segment }]
    set falling [lsearch -all -inline -index 2 $keyed 1]
    set rising [lsearch -all -inline -index 2 $keyed 0]
    set by_y [lsort -real -decreasing -index 1 $rising]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -real -increasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 0 [lrange $by_y $half end]]
    set order {}
    foreach entry [concat [lsort -real -index 0 $falling] $outward $back] {
        lappend order {*}[lindex $entry 3]
    }
    return $order
}

# Splits segments, taken north to south, into groups of nearly equal flops.
proc balanced_groups {segments count} {
    set keyed [lmap segment $segments { list {*}[segment_key $segment] $segment }]
    set total 0
    foreach entry $keyed {
        incr total [llength [lindex $entry 3]]
    }
    set groups {}
    set group {}
    set taken 0
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
        lappend group [lindex $entry 3]
        incr taken [llength [lindex $entry 3]]
        if {[llength $groups] < $count - 1 && $taken >= $total * ([llength $groups] + 1) / double($count)} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    return $groups
}

# CHAINS
# Chain 0 holds the link domain and chains 1 to 7 the core domain, each in
# one clock domain and stitched by location.
set link_flops [all_registers -clock link_clk -edge_triggered -cells]
set core_flops [all_registers -clock core_clk -edge_triggered -cells]
foreach cell $link_flops {
    if {[lsearch -exact $core_flops $cell] >= 0} {
        error "scan: [get_full_name $cell] is clocked by both clocks"
    }
}
set chains [list [chain_order [segments $link_flops]]]
foreach group [balanced_groups [segments $core_flops] [expr {$scan_chains - 1}]] {
    lappend chains [chain_order $group]
}

set stitched [tcl::mathop::+ {*}[lmap chain $chains { llength $chain }]]
set scan_cells [llength [lmap inst [$block getInsts] { expr {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$stitched != $scan_cells} {
    error "scan: $stitched of $scan_cells scan flops belong to a chain; the rest have no clock"
}

# STITCHING
set removed_nets {}
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    foreach name $order {
        set inst [$block findInst $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [net_of $inst Q]
        puts $chain_file "$chain [regsub -all {\\(.)} $name {\1}]"
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$old ne "NULL"} {
        lappend removed_nets [$old getName]
    }
    puts "scan: chain $chain has [llength $order] flops"
}
close $chain_file

# SCAN OUTPUT TIES
# The RTL ties the scan outputs low. The tie and buffer cells that are left
# without a reader go.
proc remove_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set read 1
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$read} continue
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}
foreach name [lsort -unique $removed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unread $net
    }
}

run_hook after_scan_stitch
save_stage 4_stitch
