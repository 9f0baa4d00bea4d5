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
    puts "placement: fenced [lsort $flops]"
}
