source flow/setup.tcl
set ::clock_tree_built 1
open_stage 1_spare
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS
# Released nets keep the released layout's extraction, and the nets that
# the spares and the chain moves changed take placement estimates.
set start_dir [file dirname $::env(SPARE_START)]
foreach corner {ss ff} {
    puts [exec python3 eco/mask/parasitics.py --spef $start_dir/${top}_$corner.spef \
        --changed $build_dir/changed_nets.txt --out $build_dir/released_$corner.spef]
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

# AREA TO RECOVER
set utilization_aim 47.93               ;# percent of the core, before routing repairs
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
proc used_area {} {
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match *fill* [$master getName]]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $used
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set used [used_area]
set needed [expr {($used - $utilization_aim / 100.0 * $core_area) / $dbu2}]
puts [format "recover: utilization %.3f%% with the spares, %.0f um2 over the aim of %.2f%%" \
    [expr {100.0 * $used / $core_area}] $needed $utilization_aim]

# CANDIDATES
# Released data cells with a nanosecond of setup slack at ss step down one
# drive in place, where the smaller cell is narrower. Cells that break the
# npc.2 rule beside some neighbours are not taken, since no legalization
# pads them here: 79 and2_1 became and2_0, and three of them failed DRC. Clock, delay, tie and
# spare cells keep their sizes. The most slack goes first, and the order is
# fixed by name within a picosecond, so every build takes the same cells.
set candidate_slack 1.0                 ;# ns at ss
set added {}
set in [open $build_dir/added_cells.txt]
foreach name [split [read $in] \n] {
    if {$name ne ""} {
        dict set added $name 1
    }
}
close $in
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name] || [string match spare_* $name]} continue
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [$master getName] -> stem drive]} continue
    if {[regexp {^(clkbuf|clkinv|clkdlybuf|dlygate|sdlclkp|dlclkp|fill|tap|decap|diode|conb)} $stem]} continue
    set smaller {}
    foreach lower {0 1 2 3 4 6 8 12 16} {
        if {$lower >= $drive} break
        set lower_master [$db findMaster sky130_fd_sc_hd__${stem}_$lower]
        if {$lower_master ne "NULL" && [$lower_master getWidth] < [$master getWidth]
                && [$lower_master getName] ni $npc_padded_cells} {
            set smaller $lower_master
        }
    }
    if {$smaller eq ""} continue
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [get_pins $name/[[$iterm getMTerm] getName]]
            break
        }
    }
    if {$output eq ""} continue
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack < $candidate_slack} continue
    set slack [expr {min($slack, 100.0)}]
    set saving [expr {([$master getWidth] - [$smaller getWidth]) * [$master getHeight] / $dbu2}]
    lappend candidates [list [expr {-round($slack * 1000)}] $name $inst $master $smaller $saving]
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -integer -index 0 $candidates]
puts "recover: [llength $candidates] released cells can step down"

# A cell turned about its vertical axis keeps its right edge when its
# master is swapped, so its place is set again: the smaller cell then sits
# inside the larger one's outline.
proc swap_in_place {inst master} {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation $x $y
}

# The hold stage repairs the nets of resized cells to a quarter under the
# slew and load limits, and with no margin here it buffered 1,083 of them.
# A resized cell must therefore leave that margin on its net.
set electrical_margin 0.25
set max_capacitance {}
set in [open $slow_lib]
set cell_name {}
set pin_name {}
foreach line [split [read $in] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell_name]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([\w]+)"?\s*\)} $line -> pin_name]} continue
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set max_capacitance $cell_name/$pin_name $value
    }
}
close $in
set slew_limit 1.5                      ;# ns, the constraints' max transition

proc electrical_room {inst} {
    global electrical_margin max_capacitance slew_limit
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set net [get_nets -of_objects $pin]
        set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $max_capacitance $key]
                && [get_property $net capacitance] > (1 - $electrical_margin) * [dict get $max_capacitance $key]} {
            return 0
        }
        foreach load [concat $pin [get_pins -quiet -of_objects $net -filter "direction == input"]] {
            if {[get_property $load slew_max] > (1 - $electrical_margin) * $slew_limit} {
                return 0
            }
        }
    }
    return 1
}

# SIZING
# Cells are taken in batches until the area is covered. After each batch,
# a cell on a path that comes within the guard of failing setup, or on a
# hold path under the ECO margin, or leaving less than the margin under
# its net's slew or load limit, goes back to its size. Only those cells go
# back, and the next batch covers what they gave up.
set setup_guard 0.3                     ;# ns at ss
set resized {}
set recovered 0.0
set given_back 0
set next 0
proc cells_on_paths {paths} {
    set names {}
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            if {![get_property $pin is_port]} {
                dict set names [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return $names
}
proc give_back {names} {
    global resized recovered given_back
    set count 0
    foreach name [dict keys $names] {
        set key [string map {\\ {}} $name]
        if {![dict exists $resized $key]} continue
        lassign [dict get $resized $key] inst master saving
        swap_in_place $inst $master
        dict unset resized $key
        set recovered [expr {$recovered - $saving}]
        incr count
    }
    incr given_back $count
    return $count
}
while {$recovered < $needed && $next < [llength $candidates]} {
    set batch_target [expr {($needed - $recovered) * 1.2}]
    set batch 0.0
    while {$batch < $batch_target && $next < [llength $candidates]} {
        lassign [lindex $candidates $next] - name inst master smaller saving
        swap_in_place $inst $smaller
        dict set resized [string map {\\ {}} $name] [list $inst $master $saving]
        set batch [expr {$batch + $saving}]
        set recovered [expr {$recovered + $saving}]
        incr next
    }
    for {set round 0} {$round < 10} {incr round} {
        set back 0
        set late [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_guard]
        incr back [give_back [cells_on_paths $late]]
        set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin]
        incr back [give_back [cells_on_paths $short]]
        set drivers {}
        dict for {key entry} $resized {
            if {![electrical_room [lindex $entry 0]]} {
                dict set drivers $key 1
            }
        }
        incr back [give_back $drivers]
        if {!$back} break
    }
    puts [format "recover: %d cells sized down for %.0f um2, %d given back in all" [dict size $resized] $recovered $given_back]
}
if {$recovered < $needed} {
    puts [format "recover: only %.0f of %.0f um2 recovered" $recovered $needed]
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "recover: utilization %.3f%%, setup %.3f ns, hold %.3f ns" [expr {100.0 * [used_area] / $core_area}] $setup_slack $hold_slack]

# WIRES OF RESIZED CELLS
# A smaller cell has its pins elsewhere, so its nets are routed again.
global_route -start_incremental
set changed {}
dict for {name entry} $resized {
    foreach iterm [[lindex $entry 0] getITerms] {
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
puts "recover: [dict size $changed] nets of resized cells routed again"
global_route -end_incremental
global_connect

# LISTS
set out [open $build_dir/resized_cells.txt w]
foreach name [lsort [lmap {name entry} $resized { [lindex $entry 0] getName }]] {
    puts $out $name
}
close $out
close [open $build_dir/repair_cells.txt w]
close [open $build_dir/swept_cells.txt w]

# The leaf-buffer step must be free to buffer the spare flops' clock like
# any other, and the hold stage holds every cell that is not its own.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
save_stage 2_repair
report_stage 2_repair
