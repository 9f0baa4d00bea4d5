source flow/setup.tcl
set ::clock_tree_built 1
open_stage 6_clock

# ELECTRICAL REPAIR
wire_model max
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup -skip_pin_swap

# HOLD REPAIR
wire_model min
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# SETUP AFTER HOLD
wire_model max
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it must arrive through
# a buffer tree, never as one net of thousands of loads.
proc buffer_tree {net depth} {
    upvar tree tree
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
            dict incr tree sinks
            continue
        }
        dict incr tree buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                buffer_tree [$output getNet] [expr {$depth + 1}]
            }
        }
    }
    dict set tree fanout [expr {max([dict get $tree fanout], $loads)}]
    dict set tree depth [expr {max([dict get $tree depth], $depth)}]
}
set tree {sinks 0 buffers 0 fanout 0 depth 0}
buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0
puts "scan_en: [dict get $tree buffers] buffers, [dict get $tree depth] levels, [dict get $tree sinks] loads, largest fanout [dict get $tree fanout]"
if {[dict get $tree fanout] > $scan_enable_fanout} {
    error "scan_en: a net of its tree drives [dict get $tree fanout] loads"
}

report_stage 7_repair {estimate_parasitics -placement}
save_stage 7_repair
