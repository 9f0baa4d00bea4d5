source flow/setup.tcl
set ::clock_tree_built 1
open_stage 1_patch
set block [ord::get_db_block]

# PATCH CELLS AND NETS
set patch_cells {}
set in [open $build_dir/added_cells.txt]
foreach name [split [read $in] \n] {
    if {$name ne ""} {
        dict set patch_cells $name 1
    }
}
close $in
set released_places {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]]} {
        dict set released_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
set changed_nets {}
set in [open $build_dir/changed_nets.txt]
foreach name [split [read $in] \n] {
    if {$name ne ""} {
        dict set changed_nets $name 1
    }
}
close $in

# PARASITICS
# Released nets take the released layout's extracted parasitics, since
# placement estimates of the routed clock tree are far off. New nets and
# those the patch changed keep their estimates: the released parasitics of
# a changed net know nothing of its new pins, and repair then left a
# register driving 0.55 pF across the die.
# Clock nets keep theirs all the same: estimates of the routed tree put
# the mean latency, from which the port budgets count, 0.12 ns late.
set released_dir [file dirname $::env(MASK_START)]
set out [open $build_dir/changed_data_nets.txt w]
dict for {name -} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
            set clock 1
            break
        }
    }
    if {!$clock} {
        puts $out $name
    }
}
close $out
foreach corner {ss ff} {
    puts [exec python3 eco/mask/parasitics.py --spef $released_dir/${top}_$corner.spef \
        --changed $build_dir/changed_data_nets.txt --out $build_dir/released_$corner.spef]
}
proc read_parasitics {} {
    global build_dir
    wire_model max
    estimate_parasitics -placement
    read_spef -corner ss $build_dir/released_ss.spef
    read_spef -corner ff $build_dir/released_ff.spef
}
read_parasitics

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MASK GATE CLOCKS
# A new clock gate drives its 16 flops without a tree, and the smallest
# gate put them 1.2 ns behind the mean latency. Each is sized up and taken
# to the net of the core clock tree nearby whose arrival brings its flops
# closest to the mean latency of the released flops. A net takes one new
# gate at most: two gates 300 um off one clkbuf_4 made its whole branch
# 0.44 ns later. Hung on the group's own gate net instead, the flops were
# 1.1 ns early, and on the nearest leaf 0.4 ns late.
proc clock_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2}
}
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_reach 300.0                    ;# um from the gate to its clock net
set dbu [$block getDbUnitsPerMicron]
set latencies [clock_latencies core_clk ss]
set released_latencies {}
dict for {pin latency} $latencies {
    if {![dict exists $patch_cells [string map [list "\[" "\\\[" "\]" "\\\]"] [file dirname $pin]]]} {
        lappend released_latencies $latency
    }
}
set mean [expr {[tcl::mathop::+ {*}$released_latencies] / [llength $released_latencies]}]
set tree {}
set work [list [[$block findBTerm core_clk] getNet]]
while {[llength $work]} {
    set work [lassign $work net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend tree [list {*}[center [$driver getInst]] $net $driver]
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![regexp {__clkbuf_\d+$} [[[$load getInst] getMaster] getName]]} continue
        foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend work [$output getNet]
            }
        }
    }
}
set used {}
foreach name [lsort [dict keys $patch_cells]] {
    set gate [$block findInst $name]
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [clock_arrival [get_pins [$gate getName]/CLK]]
    set flop_latencies {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend flop_latencies [clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        }
    }
    set insertion [expr {[tcl::mathop::+ {*}$flop_latencies] / [llength $flop_latencies] - $gate_arrival}]
    set target [expr {$mean - $insertion}]
    lassign [center $gate] x y
    set best [$clock_pin getNet]
    set best_error [expr {abs($gate_arrival - $target)}]
    foreach entry $tree {
        lassign $entry net_x net_y net driver
        if {abs($net_x - $x) + abs($net_y - $y) > $gate_reach * $dbu || [dict exists $used [$net getName]]} continue
        set net_arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$net_arrival ne "" && abs($net_arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($net_arrival - $target)}]
        }
    }
    dict set used [$best getName] 1
    if {$best ne [$clock_pin getNet]} {
        set old [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $best
        foreach changed_net [list $old $best] {
            if {[$changed_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed_net getWire]
            }
        }
    }
    puts [format "repair: %s on %s, insertion %.3f ns, clock arrival %.3f for %.3f" [$gate getName] [$best getName] \
        $insertion [clock_arrival [get_pins [$gate getName]/CLK]] $target]
}

# RELEASED NETS AND CELLS
# Repair is kept to the patch: the released cells and the released nets
# that the patch left alone are marked dont_touch for the session, and so
# are the clock nets. The marks are cleared before saving.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
            set clock 1
            break
        }
    }
    if {$clock || !([string match mask_eco_* $name] || [dict exists $changed_nets $name])} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
puts "repair: [llength $held_nets] nets and [llength $held_cells] cells held"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ELECTRICAL AND SETUP REPAIR
# Routes came out longer than the estimates, and 11 pins broke the slew
# limit at sign-off without a margin here.
set electrical_margin 10                ;# percent under the slew and load limits
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again

# FAILING PATHS
# Cells of the patch on a path that still fails are moved onto the line
# between their neighbours on the path, the ends staying where they are,
# and the path is repaired again on fresh estimates.
set straighten_rounds 6
for {set round 0} {$round < $straighten_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 -slack_max 0 -sort_by_slack]
    if {![llength $path_ends]} break
    set moved {}
    foreach path_end $path_ends {
        set chain {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_port]} {
                set bterm [$block findBTerm [get_full_name $pin]]
                set box [$bterm getBBox]
                set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                set member [list port $point]
            } else {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                set member [list $inst [center $inst]]
            }
            if {![llength $chain] || [lindex $chain end 0] ne [lindex $member 0]} {
                lappend chain $member
            }
        }
        for {set pass 0} {$pass < 20} {incr pass} {
            for {set index 1} {$index < [llength $chain] - 1} {incr index} {
                set inst [lindex $chain $index 0]
                if {[$inst isDoNotTouch]} continue
                lassign [lindex $chain [expr {$index - 1}] 1] x_before y_before
                lassign [lindex $chain [expr {$index + 1}] 1] x_after y_after
                lset chain $index 1 [list [expr {($x_before + $x_after) / 2}] [expr {($y_before + $y_after) / 2}]]
            }
        }
        foreach member [lrange $chain 1 end-1] {
            lassign $member inst point
            if {![$inst isDoNotTouch] && ![dict exists $moved $inst]} {
                dict set moved $inst $point
            }
        }
    }
    dict for {inst point} $moved {
        lassign $point x y
        $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    }
    puts "repair: [llength $path_ends] failing paths, [dict size $moved] cells moved onto them"
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    read_parasitics
    repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again
}

# AREA RECOVERY
# The strip revision has 18,475 um2 left under its 48% utilization, so
# the patch's cells give back what timing leaves them, down to a margin
# that routing will take.
set recovery_margin 0.5                 ;# ns of setup kept at ss
repair_timing -recover_power 100 -setup_margin $recovery_margin -skip_cell_moves -skip_placing_again

# RELEASED PLACEMENT
# Repair with cell moves shifted a few released cells by a site or two in
# a trial (a hold buffer and seven plane flops). Moves are off now, and any
# released cell that still strays goes back before legalization.
set restored 0
dict for {name place} $released_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
puts "repair: $restored released cells put back in place"

# LEGALIZATION
# Released cells are locked, so that only the patch and its repair move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set changed {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: [llength $added] cells added, [dict size $changed] nets routed again"
global_route -end_incremental
global_connect

set out [open $build_dir/repair_cells.txt w]
foreach name [lsort $added] {
    puts $out $name
}
close $out

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
save_stage 2_repair
report_stage 2_repair
