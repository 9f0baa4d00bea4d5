source flow/setup.tcl
set ::clock_tree_built 1
open_stage 1_connect
set early_dir $build_dir/early
file mkdir $early_dir

# EARLY VIEWS
# The connected spares before routing, for a first run of the logic checks.
write_def $early_dir/$top.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $early_dir/$top.v
