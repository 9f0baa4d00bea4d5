source flow/setup.tcl
set ::clock_tree_built 1
open_stage $final_start
set final_dir $build_dir/final
file mkdir $final_dir

# FINAL VIEWS
# The netlist leaves out fill and taps, which have no signal pins.
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $final_dir/$top.v

# FINAL CHECKS
check_placement
check_antennas
report_design_area
extract_corners final/$top
report_stage final
