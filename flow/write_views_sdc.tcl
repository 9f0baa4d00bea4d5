source flow/setup.tcl
set mode $::env(VIEW_MODE)
read_db $build_dir/final/$top.odb

# INTERFACE CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, so
# the mode's SDC is read on the extracted corners with the tree built, and
# written out with the reference pins it resolved to.
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final/${top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC)
