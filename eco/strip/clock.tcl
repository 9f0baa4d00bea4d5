source flow/setup.tcl
open_stage 1_cut
set block [ord::get_db_block]
wire_model max

# CLOCK TREE
# The base tree is replaced: the output stage and its sinks moved north.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -apply_ndr $clock_ndr \
    {*}[run_hook clock_tree_options]
run_hook after_clock_tree

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# SRAM CLOCK PINS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "core_clk"} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is still on the clock port's net"
        }
    }
}

# PORT BUDGETS
set ::clock_tree_built 1
read_constraints
report_stage 2_clock {estimate_parasitics -placement}

save_stage 2_clock
