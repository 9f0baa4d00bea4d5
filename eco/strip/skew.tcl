source flow/setup.tcl
set ::clock_tree_built 1
set start_stage [expr {[info exists ::env(SKEW_START)] ? $::env(SKEW_START) : "6_fill"}]
set skew_stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "7_skew"}]
open_stage $start_stage
set block [ord::get_db_block]

# CLOCK LATENCIES
# The router's own extraction read single clock branches up to 0.14 ns
# early or late against the sign-off extraction, and the rebuilt tree met
# the 0.6 ns skew limit in the first and missed it in the second (0.635 ns).
# The latencies are therefore read by OpenROAD with the kit's max rules, as
# the project's skew check reads them.
set latency_def $build_dir/$start_stage.def
set latency_file $build_dir/${start_stage}_latencies.txt
write_def $latency_def
exec env LATENCY_DEF=$latency_def LATENCY_FILE=$latency_file \
    openroad -no_splash -threads $::env(THREADS) -exit eco/strip/clock_latencies.tcl > $build_dir/${start_stage}_latencies.log 2>@1
set latencies {}
set in [open $latency_file]
foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
        dict set latencies {*}$line
    }
}
close $in
set values [dict values $latencies]
if {[llength $values] < 1000} {
    error "skew: [llength $values] latencies read from $latency_file"
}
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
puts [format "skew: %d flops, latency %.3f to %.3f ns, skew %.3f" [llength $values] $earliest $latest [expr {$latest - $earliest}]]

# EARLY FLOPS
# Flops more than the aim ahead of the latest get a clock buffer of their
# own on their leaf net. One buffer adds more than the largest shortfall,
# and every flop that takes it stays ahead of the latest. The buffer is of
# the leaf driver's size, since a clkbuf_2 under up to 30 flops broke the
# 150 ps clock slew limit at tt.
set skew_aim 0.55                       ;# ns at ss, 50 ps under the limit
set early {}
dict for {pin latency} $latencies {
    if {$latency < $latest - $skew_aim} {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
}
set early_pins [concat {*}[dict values $early]]
if {[llength [get_pins $early_pins]] != [llength $early_pins]} {
    error "skew: not every early clock pin is found by name"
}
puts "skew: [llength $early_pins] flops on [dict size $early] leaf nets before [format %.3f [expr {$latest - $skew_aim}]] ns"
if {![dict size $early]} {
    save_stage $skew_stage
    exit
}

# BUFFERS
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $early {
    set x 0
    set y 0
    set held {}
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        if {[$inst isDoNotTouch]} {
            lappend held $inst
        }
    }
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    set driver [get_property [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]] ref_name]
    if {![string match sky130_fd_sc_hd__clkbuf_* $driver]} {
        set driver sky130_fd_sc_hd__clkbuf_8
    }
    # Spare flops keep their masters and places, but may take a clock
    # buffer in front of them like any other flop.
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    insert_buffer -buffer_cell $driver -load_pins [get_pins $pins] -buffer_name clock_skew -net_name clock_skew \
        -location $location
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "skew: [llength $pins] flops of $net behind a $driver"

}

# LEGALIZATION
# Unchanged cells are locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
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
puts "skew: [dict size $changed] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
set report_dir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/${skew_stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[check_antennas -report_file $report_dir/${skew_stage}_antenna.rpt] > 0} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/${skew_stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $report_dir/${skew_stage}_antenna.rpt
}
filler_placement $fill_cells
global_connect
check_placement
save_stage $skew_stage

extract_corners $skew_stage
report_stage $skew_stage
