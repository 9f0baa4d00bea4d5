# REPORTS
# The layout tool's own failing-path report tells whether logic, wire or
# skew is at fault on each late register.
proc hook_report_place {} {
    global build_dir
    report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $build_dir/reports/place_failing.tsv
}

# WIRE MODEL
# Estimates foretell extraction from the kit's rules of the RC corner given.
# With -flow the rules stay in force when the SDC reading sources setRC.tcl.
proc hook_wire_model {rules} {
    set_extraction_rules_file -flow $rules
}

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it.
# Each shadow-plane clock gate drives 32 flops spread over half the south
# band, and the builder balances such a branch only coarsely: on the 5.39 mm
# outline those flops alone spread over 0.72 ns at ss, and six trees gave a
# core skew of 0.57 to 0.79 ns. Copies of the integrated gates near their
# flops, which the tool makes only where equivalence holds, took it to
# 0.45 ns.
proc hook_clock_tree_options {} {
    list -max_skew $::clock_skew_aim -max_slew $::clock_slew_aim -clone_clock_gates
}

# The gated branches of the shadow planes run along the whole south edge
# and come out late. Evening out the tree without regard to the data paths
# took the spread of flop latencies from 0.49 to 0.44 ns at the slow corner.
proc hook_after_clock_tree {} {
    repair_clock_tree -max_skew $::clock_skew_aim -no_timing -rounds 4
}

# Routed, those branches come out later again: the spread was 0.58 ns on
# extracted wires at the slow corner. The tree is evened out once more on
# the routes, rerouted and extracted with the max RC rules, which took it
# to 0.49 ns.
proc hook_after_detail_route {} {
    global rc_rules signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    repair_clock_tree -max_skew $::clock_skew_aim -no_timing -rounds 3 \
        -extract_args [list -ext_model_file $rc_rules.max.calibre] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
