source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(SPARE_START)
read_constraints
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

proc db_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "spare: $name is not in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}

# RELEASED PARASITICS
# Every net keeps the released layout's extraction while the clock points
# are chosen.
set start_dir [file dirname $::env(SPARE_START)]
read_spef -corner ss $start_dir/${top}_ss.spef
read_spef -corner ff $start_dir/${top}_ff.spef
global_route -start_incremental

# SCAN CHAINS
# Each move of a run exchanges the scan inputs of two pairs of successors,
# at flops of neighbouring chains that share a leaf net.
set chain_file $build_dir/scan_chains.txt
set exchange_file $build_dir/scan_exchanges.txt
puts [exec python3 eco/spare/chains.py --def [file rootname $::env(SPARE_START)].def --chains $::env(SCAN_CHAINS) \
    --out-chains $chain_file --out-exchanges $exchange_file]
set in [open $exchange_file]
set exchanged 0
foreach line [split [read $in] \n] {
    if {[llength $line] != 2} continue
    lassign $line first second
    set first_pin [[find_inst $first] findITerm SCD]
    set second_pin [[find_inst $second] findITerm SCD]
    set first_net [$first_pin getNet]
    set second_net [$second_pin getNet]
    attach $first_pin $second_net
    attach $second_pin $first_net
    incr exchanged
}
close $in
puts "spare: $exchanged pairs of scan inputs exchanged"

# CLOCK POINTS
# Clock nets of the core tree with no clock gate above them, as
# {net x y arrival} of each sink pin.
proc arrival {pin {clock core_clk}} {
    sta::with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2}
}

proc free_clock_nets {net} {
    set found [list $net]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[free_clock_nets [$output getNet]]
            }
        }
    }
    return $found
}

# Latest flop latency below a clock net, through buffers and clock gates.
proc latest_below {net latency_of} {
    set name [$net getName]
    if {[dict exists $::latest_below $name]} {
        return [dict get $::latest_below $name]
    }
    set latest -inf
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set pin "[string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]"
        if {[dict exists $latency_of $pin]} {
            set latest [expr {max($latest, [dict get $latency_of $pin])}]
        } elseif {[regexp {__(clkbuf_|s?dlclkp_)\d+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set latest [expr {max($latest, [latest_below [$output getNet] $latency_of])}]
                }
            }
        }
    }
    dict set ::latest_below $name $latest
    return $latest
}

# Points are the clock inputs of cells on nets with no clock gate above
# them. Core nets above the latest flops are left alone, since a tap there
# delays the flops that set a skew already close to its limit. A cluster among link-domain flops
# hangs on the link clock's tree, and the others on the core tree.
set latest_margin 0.08                  ;# ns at ss
set clock_points {}
set targets {}
foreach clock {core_clk link_clk} {
    set root [[$block findBTerm $clock] getNet]
    set latency_of [clock_latencies $clock ss]
    set latencies [lsort -real [dict values $latency_of]]
    dict set targets $clock [lindex $latencies [expr {[llength $latencies] / 2}]]
    set latest_allowed [expr {[lindex $latencies end] - $latest_margin}]
    set ::latest_below {}
    foreach net [free_clock_nets $root] {
        if {$net eq $root || ($clock eq "core_clk" && [latest_below $net $latency_of] > $latest_allowed)} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[$inst isBlock]} continue
            set at [arrival [get_pins [$inst getName]/[[$load getMTerm] getName]] $clock]
            if {$at eq ""} continue
            dict lappend clock_points $clock [list $net {*}[center $inst] $at]
        }
    }
    puts [format "spare: %s, %d points on free clock nets, median flop latency %.3f ns" \
        $clock [llength [dict get $clock_points $clock]] [dict get $targets $clock]]
}
set flop_clocks {}
foreach clock {core_clk link_clk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "lib_pin_name == CLK"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lappend flop_clocks [list {*}[center $inst] $clock]
    }
}

# SPARE CLUSTERS
# Every input is tied, the flops' reset off, and the gate's enable low, so
# that a metal change brings a cell into use. Outputs stay open.
set cluster_cells {
    gate sdlclkp_1 flop0 sdfrtp_1 flop1 sdfrtp_1 inv0 inv_2 inv1 inv_2 nand0 nand2_1 nand1 nand2_1
    nor0 nor2_1 nor1 nor2_1 mux mux2_1 aoi a21oi_1 oai o21ai_1 delay dlygate4sd3_1 diode diode_2 tie conb_1
}
set test_enables {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
            lappend test_enables [list {*}[center $inst] $net]
        }
    }
}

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

set clusters {}
set in [open eco/spare/clusters.txt]
foreach line [split [read $in] \n] {
    if {[string match #* $line] || [llength $line] != 4} continue
    lappend clusters $line
}
close $in
if {[info exists ::env(SPARE_CLUSTERS)]} {
    set clusters [lrange $clusters 0 [expr {$::env(SPARE_CLUSTERS) - 1}]]
}

set spares {}
set clusters_made {}
foreach cluster $clusters {
    lassign $cluster number x_um y_um -
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set cells {}
    foreach {cell master_name} $cluster_cells {
        set master [$db findMaster sky130_fd_sc_hd__$master_name]
        set inst [odb::dbInst_create $block $master spare_${number}_$cell]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set cells $cell $inst
        lappend spares $inst
    }
    set low [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    set gated [odb::dbNet_create $block spare_${number}_gclk]
    [[dict get $cells tie] findITerm LO] connect $low
    [[dict get $cells tie] findITerm HI] connect $high
    dict for {cell inst} $cells {
        if {$cell eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                RESET_B { $iterm connect $high }
                CLK { if {$cell ne "gate"} { $iterm connect $gated } }
                SCE { if {$cell eq "gate"} { $iterm connect [nearest $x $y $test_enables] } else { $iterm connect $low } }
                default { $iterm connect $low }
            }
        }
    }
    [[dict get $cells gate] findITerm GCLK] connect $gated
    dict set cells x $x
    dict set cells y $y
    dict set clusters_made $number $cells
}
puts "spare: [llength $spares] cells in [llength $clusters] clusters"

# SPARE CLOCKS
# Each cluster taps the latest free clock net nearby whose arrival, with
# the spare branch's expected delay, does not pass the median flop latency.
# A buffer at the tap keeps the run to the cluster off the released net,
# since a gate hung straight on a net 100 um away loads the branch below
# it, and delay buffers at the cluster make up what is left. Delays are
# measured on placement estimates, from the tap buffer's input.
set reach_um 60                         ;# tap search radius, doubled where none is found
set tolerance 0.03                      ;# ns at ss
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set tap_buffer sky130_fd_sc_hd__clkbuf_4
set branch_delay 0.55                   ;# ns at ss from tap to flops, with a short run
set branch_delay_per_um 0.0015          ;# ns at ss for each um of run
set delay_reach 0.6                     ;# ns that delay buffers may add
# The routed branches came out 0.04 ns earlier to 0.37 ns later than their
# estimates, so the spare flops are aimed a little ahead of the median.
set route_allowance 0.05                ;# ns at ss

proc spare_insertion {cells input_pin clock} {
    estimate_parasitics -placement
    set values {}
    foreach flop {flop0 flop1} {
        lappend values [arrival [get_pins [[dict get $cells $flop] getName]/CLK] $clock]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2 - [arrival $input_pin $clock]}
}

proc add_buffer {master name net_name x y input_net load} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block $net_name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $load disconnect
    $load connect $buffer_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $buffer_net
    return $buffer
}

proc remove_buffer {buffer load input_net} {
    set buffer_net [[$buffer findITerm X] getNet]
    $load disconnect
    $load connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
}

set spare_buffers {}
dict for {number cells} $clusters_made {
    set x [dict get $cells x]
    set y [dict get $cells y]
    set gate [dict get $cells gate]
    set near [lrange [lsort -real -index 0 [lmap entry $flop_clocks {
        lassign $entry flop_x flop_y clock
        list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $clock
    }]] 0 39]
    set link_count [llength [lsearch -all -index 1 $near link_clk]]
    set clock [expr {$link_count > [llength $near] / 2 ? "link_clk" : "core_clk"}]
    set target [expr {[dict get $targets $clock] - $route_allowance}]

    set best {}
    for {set reach $reach_um} {$best eq "" && $reach <= 8 * $reach_um} {set reach [expr {2 * $reach}]} {
        set best_at -inf
        foreach point [dict get $clock_points $clock] {
            lassign $point net point_x point_y at
            set distance [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($dbu)}]
            if {$distance > $reach} continue
            set expected [expr {$at + $branch_delay + $branch_delay_per_um * $distance}]
            if {$expected <= $target + $tolerance && $expected >= $target - $delay_reach && $at > $best_at} {
                set best $point
                set best_at $at
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spare: cluster $number has no free clock net within reach of the median latency and [expr {8 * $reach_um}] um"
    }
    lassign $best net point_x point_y at
    set gate_clock [$gate findITerm CLK]
    $gate_clock connect $net
    set tap [add_buffer [$db findMaster $tap_buffer] spare_${number}_clock0 spare_${number}_clock_net0 \
        $point_x $point_y $net $gate_clock]
    touch $net
    lappend spare_buffers $tap
    set tap_pin [get_pins spare_${number}_clock0/A]
    set insertion [spare_insertion $cells $tap_pin $clock]
    set first $insertion
    set level 1
    set input_net [[$tap findITerm X] getNet]
    while {$at + $insertion < $target - $tolerance && $level < 7} {
        set choice {}
        set choice_error [expr {abs($target - $at - $insertion)}]
        foreach master_name $delay_cells {
            set buffer [add_buffer [$db findMaster $master_name] spare_${number}_clock$level spare_${number}_clock_net$level \
                $x $y $input_net $gate_clock]
            set trial [spare_insertion $cells $tap_pin $clock]
            remove_buffer $buffer $gate_clock $input_net
            if {abs($target - $at - $trial) < $choice_error} {
                set choice $master_name
                set choice_error [expr {abs($target - $at - $trial)}]
            }
        }
        if {$choice eq ""} break
        set buffer [add_buffer [$db findMaster $choice] spare_${number}_clock$level spare_${number}_clock_net$level \
            $x $y $input_net $gate_clock]
        lappend spare_buffers $buffer
        set input_net [[$buffer findITerm X] getNet]
        set insertion [spare_insertion $cells $tap_pin $clock]
        incr level
    }
    puts [format "spare: cluster %s taps %s net %s at %.3f ns, %.0f um off, branch %.3f ns, %.3f with %d delay buffers, aim %.3f" \
        $number $clock [$net getName] $at $best_distance $first $insertion [expr {$level - 1}] [expr {$target - $at}]]
}

# LEGALIZATION
# Released cells are locked, so that only the spares and their buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set spread 0
foreach inst [concat $spares $spare_buffers] {
    regexp {^spare_(\d+)_} [$inst getName] -> number
    lassign [$inst getLocation] inst_x inst_y
    set cells [dict get $clusters_made $number]
    set off [expr {(abs($inst_x - [dict get $cells x]) + abs($inst_y - [dict get $cells y])) / double($dbu)}]
    set spread [expr {max($spread, $off)}]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
puts [format "spare: legalized within %.1f um of the cluster places" $spread]
foreach inst $spares {
    $inst setDoNotTouch 1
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
puts "spare: [dict size $touched] nets changed, $destroyed wires destroyed"
global_route -end_incremental
global_connect

# LISTS
# The clock buffers are the ECO's own cells, which later repair may size.
# The spares are not, and later stages hold them with the released cells.
foreach {list_file insts} [list added_cells.txt $spare_buffers spare_cells.txt $spares] {
    set out [open $build_dir/$list_file w]
    foreach name [lsort [lmap inst $insts { $inst getName }]] {
        puts $out $name
    }
    close $out
}
set out [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $out $name
    }
}
close $out
save_stage 1_spare
