# REPORTS
# The layout tool's own failing-path report tells whether logic, wire or
# skew is at fault on each late register.
proc hook_report_place {} {
    global build_dir
    report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $build_dir/reports/place_failing.tsv
}
