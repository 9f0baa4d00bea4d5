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
# The constraints are read again on these parasitics. The port budgets
# count from the register nearest the mean clock arrival, chosen as the
# constraints are read, and one chosen without parasitics arrived 0.21 ns
# late after routing and showed an AHB input path 0.19 ns short.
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
    read_constraints
}
read_parasitics

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MASK GATE CLOCKS
# Each mask gate hangs on the clock net of its group's active gate, beside
# it, so both gates see the same arrival. Below it the mask flops get the
# buffer levels and cell types of the active gate's path to its leaf nearest
# the mask flops, placed at the mask flops, so their latency follows the
# active plane's. Hung on mid-level nets of the core tree up to 300 um off,
# the gates loaded whole released branches (one 0.54 ns later), and hung on
# the active gate's net with no buffers below, their flops were 1.1 ns early.
# The copies of the active gates that clock the active copies of the mask
# are hung the same way, on the other side of the active gate.
proc clock_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Paths from a gate's output to each leaf below it, as {x y masters}.
proc leaf_paths {net masters} {
    set found {}
    set buffers {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {__clkbuf_\d+$} [[[$load getInst] getMaster] getName]]} {
            lappend buffers [$load getInst]
        }
    }
    foreach buffer $buffers {
        set path [list {*}$masters [[$buffer getMaster] getName]]
        set below [leaf_paths [[output_of $buffer] getNet] $path]
        if {[llength $below]} {
            lappend found {*}$below
        } else {
            lappend found [list {*}[center $buffer] $path]
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        return nan
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc sink_pins {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
            lappend pins {*}[sink_pins [[output_of $inst] getNet]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
        }
    }
    return $pins
}

set dbu [$block getDbUnitsPerMicron]
set leaf_spread 90                      ;# um, half perimeter of the flops
set mask_gates {}
foreach name [lsort [dict keys $patch_cells]] {
    set gate [$block findInst $name]
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    if {![regexp {g_group(?:\\\[|_)(\d+)} $name -> group]} {
        error "repair: $name belongs to no channel group"
    }
    set tag [expr {[string match clone_* $name] ? "copy" : "mask"}]
    set active [$block findInst "u_output.g_group\\\[$group\\\].u_gate.u_cell"]
    if {$active eq "NULL"} {
        error "repair: no active gate for $name"
    }
    $gate swapMaster [$active getMaster]

    set gate_net [[$gate findITerm GCLK] getNet]
    set flop_pins {}
    set x 0
    set y 0
    set xs {}
    set ys {}
    foreach load [$gate_net getITerms] {
        if {[$load isInputSignal]} {
            lappend flop_pins $load
            lassign [center [$load getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
            lappend xs $load_x
            lappend ys $load_y
        }
    }
    set x [expr {$x / [llength $flop_pins]}]
    set y [expr {$y / [llength $flop_pins]}]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set clock_net [[$active findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    foreach changed_net [list $old $clock_net] {
        if {$changed_net ne "NULL" && [$changed_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed_net getWire]
        }
    }
    lassign [$active getLocation] active_x active_y
    if {$tag eq "mask"} {
        $gate setLocation [expr {$active_x + [[$active getMaster] getWidth]}] $active_y
    } else {
        $gate setLocation [expr {$active_x - [[$gate getMaster] getWidth]}] $active_y
    }

    set paths [leaf_paths [[$active findITerm GCLK] getNet] {}]
    set best {}
    set best_distance inf
    foreach path $paths {
        lassign $path path_x path_y masters
        set distance [expr {abs($path_x - $x) + abs($path_y - $y)}]
        if {$distance < $best_distance} {
            set best $masters
            set best_distance $distance
        }
    }
    foreach load $flop_pins {
        $load disconnect
    }
    set net $gate_net
    set level 0
    # Flops that legalization spread over a crowded fence take the largest
    # clock buffer at the last level: spread over 83 by 68 um, the 16 mask
    # flops of group 11 saw 156 ps of clock slew at tt below a clkbuf_8.
    if {$spread > $leaf_spread && [llength $best]} {
        lset best end sky130_fd_sc_hd__clkbuf_16
    }
    # The levels above the last drive one buffer each, close by, and the
    # strip revision lacked room for the active gate's sizes there, so they
    # take a clkbuf_2 and the delay buffers below make up the time.
    for {set index 0} {$index < [llength $best] - 1} {incr index} {
        lset best $index sky130_fd_sc_hd__clkbuf_2
    }
    foreach master_name $best {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_${tag}_${group}_$level]
        set buffer_net [odb::dbNet_create $block ${tag}_clock_${group}_$level]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $buffer
        }
        set net $buffer_net
        incr level
    }
    foreach load $flop_pins {
        $load connect $net
    }
    set active_insertion [expr {[mean_arrival [sink_pins [[$active findITerm GCLK] getNet]]] - [clock_arrival [get_pins [$active getName]/CLK]]}]
    dict set mask_gates $gate [list $active_insertion $net $tag]
    puts [format "repair: %s on %s beside the active gate, %d flops below %s, active plane %.3f ns below its gate" \
        $name [$clock_net getName] [llength $flop_pins] [join [lmap master $best { string map {sky130_fd_sc_hd__ {}} $master }] " and "] \
        $active_insertion]
}

# The copied levels drive one buffer each where the active gate's drive a
# whole row of leaves, and the extracted route put the mask flops 0.06 to
# 0.65 ns ahead of their active plane. The gap is closed with buffers at
# the top of the mask tree, the size taken at each step being the one that
# brings the estimated insertion delay closest to the active plane's.
set insertion_tolerance 0.03            ;# ns
# The new trees' estimates read early against their routes: matched to the
# active plane's mean, the routed mask flops came 0.04 to 0.38 ns after it
# and the latest of them set the skew (strip group 4, 0.677 ns). They are
# therefore matched to a point ahead of the mean.
set route_allowance 0.15                ;# ns
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
proc mask_insertion {gate} {
    estimate_parasitics -placement
    expr {[mean_arrival [sink_pins [[$gate findITerm GCLK] getNet]]] - [clock_arrival [get_pins [$gate getName]/CLK]]}
}
dict for {gate entry} $mask_gates {
    lassign $entry target leaf_net tag
    set target [expr {$target - $route_allowance}]
    regexp {g_group(?:\\\[|_)(\d+)} [$gate getName] -> group
    set gate_net [[$gate findITerm GCLK] getNet]
    set insertion [mask_insertion $gate]
    set first $insertion
    set level 0
    while {$target - $insertion > $insertion_tolerance && $level < 4} {
        set top [lindex [lmap load [$gate_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }] 0]
        lassign [center [$top getInst]] x y
        set buffer_name clock_${tag}_${group}_delay_$level
        set net_name ${tag}_clock_${group}_delay_$level
        set best {}
        set best_error [expr {abs($target - $insertion)}]
        foreach master_name $delay_cells {
            set master [[ord::get_db] findMaster $master_name]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set buffer_net [odb::dbNet_create $block $net_name]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            $top disconnect
            $top connect $buffer_net
            [$buffer findITerm A] connect $gate_net
            [$buffer findITerm X] connect $buffer_net
            set trial [mask_insertion $gate]
            $top disconnect
            $top connect $gate_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            if {abs($target - $trial) < $best_error} {
                set best $master
                set best_error [expr {abs($target - $trial)}]
            }
        }
        if {$best eq ""} break
        set buffer [odb::dbInst_create $block $best $buffer_name]
        set buffer_net [odb::dbNet_create $block $net_name]
        $buffer setLocation [expr {$x - [$best getWidth] / 2}] [expr {$y - [$best getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $buffer
        }
        $top disconnect
        $top connect $buffer_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm X] connect $buffer_net
        set insertion [mask_insertion $gate]
        incr level
    }
    puts [format "repair: %s insertion %.3f ns with the copied levels, %.3f with %d more, %.3f in the active plane" \
        [$gate getName] $first $insertion $level $target]
}
read_parasitics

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

# FLOP DRIVE
# The patch's flops come at the smallest size, and 420 of the repeaters
# that repair added sat on their outputs, mostly on the mask flops' nets
# to the read-back logic. A flop one size up costs 1.25 um2 against 3.75
# to 11 for a buffer, so a patch flop that breaks a slew or load limit is
# sized up first, and repair buffers what is left.
proc limit_drivers {} {
    sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {![llength $pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    dict keys $drivers
}
set flops_sized 0
foreach round {1 2} {
    foreach name [limit_drivers] {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {$inst eq "NULL" || ![dict exists $patch_cells [$inst getName]]} continue
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*__s?df[a-z]+_)([12])$} $master_name -> stem size]} continue
        $inst swapMaster [[ord::get_db] findMaster $stem[expr {$size * 2}]]
        incr flops_sized
    }
}
puts "repair: $flops_sized patch flop sizes raised for slew and load"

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

# RELEASED CELL SIZES
# The patch's cells are nearly all at their smallest, and the strip
# revision still lacked 1,700 um2 for a margin of 0.02% under its 48%.
# Released data cells with slack to spare are sized down where they stand:
# their nets stay held, so no buffer joins them, clock and delay cells keep
# their sizes, and a cell that comes out wider goes back, since no released
# cell may move.
# Cells on paths within a nanosecond of failing keep their sizes too: with
# them in, the 3 ps left on the AHB ready path went, and the whole
# recovery was taken back. A revision under the utilization aim (the base,
# at 46.2%) keeps its released cells as they are.
set utilization_aim 47.98               ;# percent of the core
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *fill* [$master getName]]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "repair: utilization %.3f%% before sizing, aim %.2f%%" $utilization $utilization_aim]
set released_recovery 50                ;# percent of the paths with slack
set near_slack 1.0                      ;# ns at ss
set near {}
set released_sizes {}
if {$utilization > $utilization_aim} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near_slack] {
        foreach pin [[$path_end path] pins] {
            if {![get_property $pin is_port]} {
                dict set near [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    foreach inst $held_cells {
        set master_name [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "FIRM" || [$inst isBlock]} continue
        if {[dict exists $near [string map {\\ {}} [$inst getName]]]} continue
        if {[regexp {__(clkbuf|clkinv|clkdlybuf|dlygate|sdlclkp|dlclkp|fill|tap|decap|diode|conb)} $master_name]} continue
        dict set released_sizes $inst [$inst getMaster]
        $inst setDoNotTouch 0
    }
    repair_timing -recover_power $released_recovery -setup_margin $recovery_margin -skip_cell_moves -skip_placing_again
}
set resized {}
dict for {inst master} $released_sizes {
    if {[$inst getMaster] eq $master} continue
    if {[[$inst getMaster] getWidth] > [$master getWidth]} {
        $inst swapMaster $master
        continue
    }
    lappend resized [$inst getName]
}
dict for {inst master} $released_sizes {
    $inst setDoNotTouch 1
}
set out [open $build_dir/resized_cells.txt w]
foreach name [lsort $resized] {
    puts $out $name
}
close $out
puts "repair: [llength $resized] released cells sized down in place"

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
