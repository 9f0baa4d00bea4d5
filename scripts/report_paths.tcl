source flow/settings.tcl
set final_def $::env(FINAL_DEF)
set spef $::env(PATH_SPEF)
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set output $::env(PATH_REPORT)

# LIBRARIES
# One corner per session, so that no other corner's cells can stand in.
set corner_libs [list ss $slow_lib tt $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib ff $fast_lib]
read_liberty [dict get $corner_libs $corner]
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $final_def

# PARASITICS AND CONSTRAINTS
# The port budgets take arrivals while the SDC is read, and the timer then
# keeps the reduced net models it built, without the port loads set after
# them. The SPEF is read again afterwards, as the sign-off session does.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# A SPEF of another layout loads with warnings alone, and leaves some nets
# partly annotated.
sta::with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    error "parasitics: $spef does not fit the layout\n$annotation"
}

# SECTIONS
# Each section holds the full reports of its paths. The summary picks the
# worst of them, so a section may carry more paths than its table shows.
set out [open $output w]
puts $out "REPORT mode $mode corner $corner"

proc section {name args} {
    sta::with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -fields {input_pins} -digits 4]
    if {![regexp {slack \(} $text]} {
        error "section $name: no path found"
    }
    puts $::out "SECTION $name"
    puts $::out $text
}

proc register_cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

set gate_enables [get_pins -quiet */GATE]
set side [dict get {ss max tt max ff min} $corner]

# CLOCK DOMAINS
# Register to register, clock gate enables included. Crossings and
# recovery paths have path groups of their own.
if {$mode eq "func" && $side eq "max"} {
    foreach clock {core_clk link_clk} {
        section $clock -path_delay max -path_group $clock \
            -from [all_registers -clock $clock -clock_pins] \
            -to [concat [all_registers -clock $clock -data_pins] $gate_enables] \
            -group_path_count 5
    }
    section crossings_link_core -path_delay max -from [get_clocks link_clk] -to [get_clocks core_clk] -group_path_count 5
    section crossings_core_link -path_delay max -from [get_clocks core_clk] -to [get_clocks link_clk] -group_path_count 5
}

# PORTS
# Inputs and outputs of a group are reported apart and merged in the summary.
if {$mode eq "func" && $side eq "max"} {
    foreach group {pix ahb chan row scan} {
        set from [lmap port [all_inputs -no_clocks] { expr {[string match ${group}_* [get_full_name $port]] ? $port : [continue]} }]
        set to [lmap port [all_outputs] { expr {[string match ${group}_* [get_full_name $port]] ? $port : [continue]} }]
        if {![llength $from] && ![llength $to]} {
            error "no port matches ${group}_*"
        }
        if {[llength $from]} {
            section port_${group}_in -path_delay max -from $from -group_path_count 5
        }
        if {[llength $to]} {
            section port_${group}_out -path_delay max -to $to -group_path_count 5
        }
    }
    section port_core_rst_n -path_delay max -from [get_ports core_rst_n] -group_path_count 5
}

# WHOLE MODE
if {$mode eq "shift" && $side eq "max"} {
    section worst_setup -path_delay max -group_path_count 1
}
if {$side eq "min"} {
    section worst_hold -path_delay min -group_path_count 5
}

# FRAME-BUFFER READ
# The SRAMs drive dout0 after the falling edge of clk0. Every stage from the
# macros to the channel plane registers is one leg.
if {$mode eq "func"} {
    set read_data [get_pins -quiet u_frame_buffer.u_fb_bank*.u_macro/dout0*]
    if {[llength $read_data] != 192} {
        error "[llength $read_data] frame-buffer read data pins found, 192 expected"
    }
    set capture [register_cells u_frame_buffer.capture_data*]
    set read_bus [register_cells u_frame_buffer.rd_data*]
    set output_bus [register_cells u_output.bus_data*]
    set planes [register_cells u_output.g_colour*.plane*]
    section read_sram_capture -path_delay $side -through $read_data -to $capture -group_path_count 1
    section read_capture_bus -path_delay $side -from $capture -to $read_bus -group_path_count 1
    section read_bus_output -path_delay $side -from $read_bus -to $output_bus -group_path_count 1
    section read_output_plane -path_delay $side -from $output_bus -to $planes -group_path_count 1
}

close $out
