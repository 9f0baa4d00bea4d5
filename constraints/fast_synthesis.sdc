# SYNTHESIS VIEW
# Synthesis sees no clock tree, and its estimate lets a port path start
# about 1.5 ns before the SDC's input delay, for the tree that it expects
# at the registers. The AHB interface flops stand beside the tree's root at
# the east edge, and the routed trials clocked them up to 0.6 ns ahead of
# the mean arrival from which the AHB inputs are timed, leaving about 2 ns
# for the decode against the 3.3 ns that synthesis saw. Synthesis builds
# that decode for inputs 1.8 ns later than the functional SDC gives.
# Layout and sign-off read the functional SDC alone.
source [file join [file dirname [info script]] fast_func.sdc]

set synthesis_ahb_margin 1.8
set_input_delay -clock core_clk -max [expr {$ahb_input_delay + $synthesis_ahb_margin}] $ahb_inputs
