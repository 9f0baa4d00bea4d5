source flow/setup.tcl
set ::clock_tree_built 1
open_stage 3_route
set block [ord::get_db_block]

# CLOCK LATENCIES
# The router's own extraction read single clock branches up to 0.14 ns
# early or late against the sign-off extraction, and the rebuilt tree met
# the 0.6 ns skew limit in the first and missed it in the second (0.635 ns).
# The latencies are therefore read by OpenROAD with the kit's max rules, as
# the project's skew check reads them.
set latency_def $build_dir/3_route.def
set latency_file $build_dir/3_route_latencies.txt
write_def $latency_def
exec env LATENCY_DEF=$latency_def LATENCY_FILE=$latency_file \
    openroad -no_splash -threads $::env(THREADS) -exit eco/strip/clock_latencies.tcl > $build_dir/3_route_latencies.log 2>@1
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

# MASK FLOPS AGAINST THE ACTIVE PLANE
proc sink_names {net} {
    set names {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend names {*}[sink_names [$output getNet]]
                }
            }
        } else {
            lappend names "[string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]"
        }
    }
    return $names
}
proc spread {latencies pins} {
    set values {}
    foreach pin $pins {
        if {[dict exists $latencies $pin]} {
            lappend values [dict get $latencies $pin]
        }
    }
    if {![llength $values]} {
        return "no flops"
    }
    format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
for {set group 0} {$group < 12} {incr group} {
    set active [$block findInst "u_output.g_group\\\[$group\\\].u_gate.u_cell"]
    set mask [$block findInst "u_output.g_group\\\[$group\\\].u_mask_gate.u_cell"]
    set copy [$block findInst "clone_mask_u_output_g_group_${group}__u_gate_u_cell"]
    if {$active eq "NULL" || $mask eq "NULL" || $copy eq "NULL"} continue
    puts "skew: group $group mask flops [spread $latencies [sink_names [[$mask findITerm GCLK] getNet]]],\
        active copies [spread $latencies [sink_names [[$copy findITerm GCLK] getNet]]],\
        active plane [spread $latencies [sink_names [[$active findITerm GCLK] getNet]]]"
}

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
    save_stage 4_skew
    exit
}

# BUFFERS
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    set driver [get_property [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]] ref_name]
    if {![string match sky130_fd_sc_hd__clkbuf_* $driver]} {
        set driver sky130_fd_sc_hd__clkbuf_8
    }
    insert_buffer -buffer_cell $driver -load_pins [get_pins $pins] -buffer_name clock_skew -net_name clock_skew \
        -location $location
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
detailed_route -output_drc $report_dir/4_skew_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[check_antennas -report_file $report_dir/4_skew_antenna.rpt] > 0} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/4_skew_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $report_dir/4_skew_antenna.rpt
}
global_connect
check_placement
save_stage 4_skew

extract_corners 4_skew
read_constraints
report_stage 4_skew
