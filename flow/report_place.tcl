source flow/setup.tcl
open_stage 5_place
set report_dir $build_dir/reports
file mkdir $report_dir

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
foreach clock {core_clk link_clk} {
    report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -corner ss \
        -fields {slew cap fanout} -digits 3 > $report_dir/place_worst_$clock.txt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner ss -digits 3 \
    > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner ff -digits 3 \
    > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
run_hook report_place

# AREA
report_design_area

# CONGESTION
# A trial global route on the placed cells, not saved.
global_route -allow_congestion -verbose
