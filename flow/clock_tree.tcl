source flow/setup.tcl
open_stage 5_place
set block [ord::get_db_block]
wire_model max

# SRAM CLOCK PINS
# Every macro clocks port 0 from core_clk, and the gain SRAMs port 1 too.
# The frame buffers' port-1 clocks are tied low and stay off the tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match clk* [[$iterm getMTerm] getName]] && $net ne "NULL" && [$net getName] eq "core_clk"} {
            lappend sram_clock_pins $iterm
        }
    }
}
if {[llength $sram_clock_pins] != 12} {
    error "clock tree: [llength $sram_clock_pins] SRAM clock pins on core_clk, 12 expected"
}

# CLOCK TREE
# Every level of the tree above the registers gets double spacing. With the
# rule on the upper levels alone, the long branches along the south band
# picked up a third more coupling in the sign-off extraction than in the
# flow's, and the routed skew came out up to 0.11 ns worse at sign-off.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -apply_ndr $clock_ndr \
    {*}[run_hook clock_tree_options]
run_hook after_clock_tree

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

foreach iterm $sram_clock_pins {
    if {[[$iterm getNet] getName] eq "core_clk"} {
        error "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on the clock port's net"
    }
}

# PORT BUDGETS
# From here on the port delays count from the mean arrival at the flops.
set ::clock_tree_built 1
read_constraints
report_stage 6_clock {estimate_parasitics -placement}

save_stage 6_clock
