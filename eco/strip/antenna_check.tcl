source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

# A clean layout writes no report, so an empty one stands for it.
set report $::env(ANTENNA_REPORT)
file delete $report
set count [check_antennas -report_file $report]
if {![file exists $report]} {
    close [open $report w]
}
puts "antenna check: $count violations"
