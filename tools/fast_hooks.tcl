source tools/strip_hooks.tcl

# ROUTED TREE
# The AHB inputs are timed from the mean clock arrival, and the tree clocks
# the fenced interface flops at the east edge, near its root, ahead of it.
# On the routed layout the tree may spend skew where the data paths gain,
# judged by the worst slack, within the routed skew limit of the settings.
proc hook_after_detail_route {} {
    global rc_rules signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    repair_clock_tree -max_skew $::routed_skew_limit -useful_skew $::useful_skew -judge_by worst_slack -rounds 4 \
        -extract_args [list -ext_model_file $rc_rules.max.calibre] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
