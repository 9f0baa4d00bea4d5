# AHB INTERFACE FENCE
# Flops that take an AHB input through logic alone, and flops that drive
# an AHB output, are fenced beside the AHB pins. The inputs arrive 6.8 ns
# into a 10 ns cycle, so their decode has no room for wire across the die.
proc ahb_interface_flops {} {
    set block [ord::get_db_block]
    set flops {}

    # forward from the inputs through logic to the first flops
    set nets {}
    foreach pattern {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*} {
        foreach port [get_ports $pattern] {
            lappend nets [[$block findBTerm [get_full_name $port]] getNet]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential]} {
                dict set flops [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    # backward from the outputs to the flops that drive them
    set nets {}
    foreach pattern {ahb_hrdata* ahb_hreadyout ahb_hresp} {
        foreach port [get_ports $pattern] {
            lappend nets [[$block findBTerm [get_full_name $port]] getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set flops [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return [dict keys $flops]
}

proc block_before_global_place {} {
    global ahb_fence_width ahb_fence_bottom ahb_fence_top
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block ahb_interface]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMax] - round($ahb_fence_width * $dbu)}] [expr {round($ahb_fence_bottom * $dbu)}] \
        [$core xMax] [expr {round($ahb_fence_top * $dbu)}]
    set fence [odb::dbGroup_create $region ahb_interface]
    set flops [ahb_interface_flops]
    if {![llength $flops]} {
        error "placement: no AHB interface flop found"
    }
    foreach name $flops {
        $fence addInst [$block findInst $name]
    }
    puts "placement: [llength $flops] AHB interface flops fenced at the east edge"
    set out [open $::build_dir/ahb_interface.txt w]
    foreach name [lsort $flops] {
        puts $out [string map {\\ {}} $name]
    }
    close $out
    puts "placement: fenced [lsort $flops]"
}

# RESET TRUNKS
# Repair buffers each region's reset as one chain along its Steiner tree, so
# loads far from the copy that drives them come late: the AHB register
# file's copy reached its flops beside the gain SRAMs, 3.1 mm west, through
# 8.5 ns of buffers on the routed trial. Loads are taken in square bins, and
# a bin beyond the reach gets a buffer of its own beside the copy, which
# repair then drives in a few long stages.
proc single_output {inst} {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $outputs] != 1} {
        error "reset trunks: [$inst getName] has [llength $outputs] outputs"
    }
    return [lindex $outputs 0]
}

proc reset_trunks {reach bin} {
    set block [ord::get_db_block]
    set trunks 0
    foreach flop [get_cells u_core_reset_sync.sync*] {
        set flop_inst [$block findInst [get_full_name $flop]]
        # The copy's loads that are not flops are its scan bypass and any
        # buffer that repair put before it. Each leads, through single
        # gates, to a net of the region's reset.
        set starts {}
        foreach iterm [[[$flop_inst findITerm Q] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
                lappend starts [single_output $inst]
            }
        }
        if {![llength $starts]} {
            error "reset trunks: no scan bypass found behind [get_full_name $flop]"
        }
        foreach root $starts {
            while {1} {
                set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                set inst [[lindex $loads 0] getInst]
                if {[llength $loads] != 1 || [[$inst getMaster] isSequential] || [is_plain_buffer $inst]} break
                set root [single_output $inst]
            }
            incr trunks [reset_trunk_tree [$root getName] $reach $bin]
        }
    }
    puts "reset trunks: $trunks trunk buffers"
}

# Synthesis drives some reset nets through inverters, whose nets are
# trunked too.
proc reset_trunk_tree {root_name reach bin} {
    set block [ord::get_db_block]
    set trunks 0
    set roots [list $root_name]
    while {[llength $roots]} {
        set roots [lassign $roots root_name]
        incr trunks [reset_trunk_net $root_name $reach $bin]
        foreach iterm [[$block findNet $root_name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
                lappend roots [[[$inst findITerm Y] getNet] getName]
            }
        }
    }
    return $trunks
}

proc reset_trunk_net {root_name reach bin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [$block findNet $root_name]
    set buffers {}
    set loads {}
    reset_tree $root buffers loads
    if {[llength $buffers]} {
        remove_buffers {*}[lmap inst $buffers { string map {\\ {}} [$inst getName] }]
    }
    set root [$block findNet $root_name]
    lassign [[[$root getFirstOutput] getInst] getLocation] driver_x driver_y

    set bins {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set key [list [expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}]]
        dict lappend bins $key [list [string map {\\ {}} [[$iterm getInst] getName]] $x $y]
    }
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_nets [string map {\\ {}} $root_name]] -filter "direction == input"] {
        dict set sta_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set trunks 0
    dict for {key members} $bins {
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        if {abs($x - $driver_x) + abs($y - $driver_y) < $reach * $dbu} continue
        set pins [lmap member $members { dict get $sta_pins [lindex $member 0] }]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -buffer_name reset_trunk -net_name reset_trunk \
            -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
        incr trunks
    }
    puts "reset trunks: $root_name, [llength $buffers] buffers taken off, [dict size $bins] bins, $trunks trunks"
    return $trunks
}

# AHB INTERFACE CLOCK
# The AHB inputs are timed from the flop nearest the mean clock arrival, and
# the tree clocks the fenced interface flops at the east edge, near its
# root, ahead of it: by 0.42 ns on a routed trial, where their inputs missed
# setup by 0.2 ns and the paths that they launch had 0.6 ns to spare. On
# the routed layout, each interface flop whose input misses takes clock
# buffers in front of it, as many as the miss asks and its launched paths
# and hold at the fast corner allow, and no later than a little after the
# latest flop of the tree, since the second skew pass then brings the
# earliest flops up. Flops of one leaf net that take the same count share
# them.
proc block_before_eco_repair {} {
    global build_dir ahb_clock_step ahb_clock_hold_ratio ahb_clock_past_latest
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set in [open $build_dir/ahb_interface.txt]
    set names [split [string trim [read $in]] \n]
    close $in
    set latencies [clock_latencies core_clk ss]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set groups {}
    foreach name $names {
        set clock_pin [get_pins $name/CLK]
        if {[llength $clock_pin] != 1} {
            error "eco: no clock pin on the interface flop $name"
        }
        set setup [get_property [get_pins $name/D] slack_max]
        if {$setup >= 0} continue
        set launch [get_property [get_pins $name/Q] slack_max]
        set hold [get_property [get_pins $name/D] slack_min]
        set want [expr {-$setup + 0.05}]
        set skew_room [expr {$latest + $ahb_clock_past_latest - [dict get $latencies [get_full_name $clock_pin]]}]
        set room [expr {min($launch - 0.10, ($hold - 0.05) / $ahb_clock_hold_ratio, $skew_room)}]
        set count [expr {min(int(ceil($want / $ahb_clock_step)), int(floor($room / $ahb_clock_step)))}]
        puts [format "eco: %s wants %.3f ns later, has %.3f ns of room, %d clock buffers" $name $want $room [expr {max($count, 0)}]]
        if {$count > 0} {
            dict lappend groups [list [get_full_name [get_nets -of_objects $clock_pin]] $count] $name
        }
    }
    set inserted 0
    dict for {key members} $groups {
        lassign $key net count
        set x 0
        set y 0
        foreach name $members {
            lassign [[$block findInst $name] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set location [list [expr {double($x) / [llength $members] / $dbu}] [expr {double($y) / [llength $members] / $dbu}]]
        set loads [get_pins [lmap name $members { string cat $name /CLK }]]
        for {set level 0} {$level < $count} {incr level} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $loads -buffer_name ahb_clock_delay \
                -net_name ahb_clock_delay -location $location
            set loads [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
                [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]] -filter "direction == input"]
            incr inserted
        }
    }
    puts "eco: $inserted clock buffers in front of AHB interface flops"
}

# SPARE CLUSTERS
# Each cluster holds release 1.2's cells. Every input is tied, the flops'
# reset off and the gate's enable low, so that a metal change brings a cell
# into use. The gates hang on the clock of the flops around them before the
# tree is built, so that they end on leaf nets and their flops count in the
# skew. The spare cells keep their masters through every repair.
proc block_after_detail_place {} {
    global spare_clusters reset_trunk_reach reset_trunk_bin ahb_input_buffer
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # LINK-DOMAIN RESET
    # The link domain's synchronizer of core_rst_n lies 5 mm west of the pin.
    # As one more branch of the reset tree, which also clears the region
    # copies of the core synchronizer, it went through 28 buffers and missed
    # its one-link-period bound by 0.72 ns on the routed trial. A buffer at
    # the pin gives it a net of its own, which repair then drives in a few
    # long stages.
    set link_sync [get_pins u_core_reset_link_sync.meta*/D]
    if {[llength $link_sync] != 1} {
        error "placement: [llength $link_sync] link-domain reset synchronizers found"
    }
    lassign [[[$block findBTerm core_rst_n] getBBox] ll] pin_x pin_y
    set master [$db findMaster sky130_fd_sc_hd__buf_16]
    set spine [odb::dbInst_create $block $master core_reset_link_buffer]
    set spine_net [odb::dbNet_create $block core_reset_link_net]
    $spine setLocation [expr {$pin_x - round(40 * $dbu)}] $pin_y
    $spine setPlacementStatus PLACED
    [$spine findITerm A] connect [[$block findBTerm core_rst_n] getNet]
    [$spine findITerm X] connect $spine_net
    set load [[$block findInst [get_full_name [get_cells -of_objects $link_sync]]] findITerm D]
    $load disconnect
    $load connect $spine_net
    reset_trunks $reset_trunk_reach $reset_trunk_bin

    # AHB INPUT BUFFERS
    # The AHB inputs arrive 6.8 ns into the cycle, and the port buffers,
    # inserted at the smallest size, cost up to 0.45 ns on the decode in a
    # routed trial, where setup repair left them. They take a stronger size.
    set sized 0
    foreach port [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready}] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_plain_buffer $inst] && [[$inst getMaster] getName] ne $ahb_input_buffer} {
                replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $ahb_input_buffer
                incr sized
            }
        }
    }
    puts "placement: $sized AHB input buffers sized to $ahb_input_buffer"
    estimate_parasitics -placement
    repair_design
    set cluster_cells {
        gate sdlclkp_1 flop0 sdfrtp_1 flop1 sdfrtp_1 inv0 inv_2 inv1 inv_2 nand0 nand2_1 nand1 nand2_1
        nor0 nor2_1 nor1 nor2_1 mux mux2_1 aoi a21oi_1 oai o21ai_1 delay dlygate4sd3_1 diode diode_2 tie conb_1
    }

    # flops by clock, and the scan enables at the clock gates
    set flop_clocks {}
    foreach clock {core_clk link_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            lappend flop_clocks [list $x $y $clock]
        }
    }
    set test_enables {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm SCE] getNet]
            if {$net ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend test_enables [list $x $y $net]
            }
        }
    }

    set count 0
    set in [open $spare_clusters]
    foreach line [split [read $in] \n] {
        if {[string match #* $line] || [llength $line] != 4} continue
        lassign $line number x_um y_um -
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]

        # clock of the nearest 40 flops
        set near [lrange [lsort -integer -index 0 [lmap entry $flop_clocks {
            lassign $entry flop_x flop_y clock
            list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $clock
        }]] 0 39]
        set link_count [llength [lsearch -all -index 1 $near link_clk]]
        set clock [expr {$link_count > [llength $near] / 2 ? "link_clk" : "core_clk"}]

        set test_enable {}
        set best inf
        foreach entry $test_enables {
            lassign $entry enable_x enable_y net
            set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set test_enable $net
            }
        }

        set cells {}
        foreach {cell master_name} $cluster_cells {
            set master [$db findMaster sky130_fd_sc_hd__$master_name]
            set inst [odb::dbInst_create $block $master spare_${number}_$cell]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set cells $cell $inst
            incr count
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
                    CLK {
                        if {$cell eq "gate"} {
                            $iterm connect [[$block findBTerm $clock] getNet]
                        } else {
                            $iterm connect $gated
                        }
                    }
                    SCE { if {$cell eq "gate"} { $iterm connect $test_enable } else { $iterm connect $low } }
                    default { $iterm connect $low }
                }
            }
        }
        [[dict get $cells gate] findITerm GCLK] connect $gated
        dict for {cell inst} $cells {
            $inst setDoNotTouch 1
        }
        puts "spare: cluster $number on $clock"
    }
    close $in
    if {$count == 0} {
        error "spare: no cluster read from $spare_clusters"
    }

    detailed_placement
    optimize_mirroring
    check_placement
    puts "spare: $count cells placed"
}
