source flow/setup.tcl
set ::clock_tree_built 1
open_stage 6_fill
set final_dir $build_dir/final
file mkdir $final_dir

# FINAL VIEWS
# The netlist leaves out fill and taps, which have no signal pins.
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $final_dir/$top.v

# CHANGED RELEASED CELLS
# The sign-off's frozen except list is written from this list of released
# cells that the ECO removed, one name a line. Cells sized in place are no
# change of placement, and the sign-off refuses except names that match
# none, so they stay in resized_cells.txt.
set changed {}
foreach list_file [list $build_dir/swept_cells.txt] {
    set in [open $list_file]
    foreach name [split [read $in] \n] {
        if {$name ne ""} {
            dict set changed [string map {\\ {}} $name] 1
        }
    }
    close $in
}
set out [open $build_dir/removed_cells.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $out $name
}
close $out

# FINAL CHECKS
check_placement
check_antennas
report_design_area
extract_corners final/$top
read_constraints
report_stage final
