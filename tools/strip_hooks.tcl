source tools/layout_hooks.tcl

# CLOCK TREE
# The strip revision's tree is built for skew alone and evened out on the
# global routes too, where its long gated branches along the south edge
# come out far later than on the placement estimates. Routed, its flops
# spread 0.59 ns at the slow corner as OpenROAD reads them, against 0.76 ns
# for a tree built with the base options alone.
rename hook_clock_tree_options base_clock_tree_options
proc hook_clock_tree_options {} {
    concat [base_clock_tree_options] -no_timing
}

proc hook_after_global_route {} {
    repair_clock_tree -max_skew $::clock_skew_aim -no_timing -rounds 8
}
