source flow/setup.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE AND ROWS
# Rows stay on the base revision's grid, so that a raised die bottom only
# drops rows and every track keeps its place.
set row_height 2.72
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set core_bottom [expr {$core_margin_y + $row_height * ceil($die_bottom / $row_height - 1e-6)}]
set core_top [expr {$die_top - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 $die_bottom $die_width $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Horizontal tracks count from the die corner: their offsets are taken back
# to y = 0 so that pins keep their coordinates when the die bottom moves.
proc base_offset {offset pitch} {
    global die_bottom
    set shifted [expr {fmod($offset - $die_bottom, $pitch)}]
    expr {$shifted < 0 ? $shifted + $pitch : $shifted}
}
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset [base_offset 0.17 0.34] -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset [base_offset 0.17 0.34] -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset [base_offset 0.23 0.46] -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset [base_offset 0.34 0.68] -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset [base_offset 0.46 0.92] -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset [base_offset 1.70 3.40] -y_pitch 3.40

# MACROS
proc find_macro {pattern} {
    set found [get_cells -quiet -filter "ref_name =~ sky130_sram_*" $pattern]
    if {[llength $found] != 1} {
        error "floorplan: '$pattern' matches [llength $found] SRAMs"
    }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}
proc snap_to_site {x {direction floor}} {
    expr {0.46 * ($direction eq "floor" ? floor($x / 0.46 + 1e-6) : ceil($x / 0.46 - 1e-6))}
}
proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# FRAME BUFFER ROW
# Placed from the east core edge westwards, with the wide gap between the
# two green banks for the row pins and their port flops.
set frame_buffers {}
set x_right $core_right
foreach color {blue green red} {
    foreach bank {1 0} {
        set inst [find_macro *u_fb_bank${bank}_${color}*]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set x [snap_to_site [expr {$x_right - $width}]]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$frame_buffer_top - $height}]] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set frame_buffers [linsert $frame_buffers 0 $inst]
        set gap [expr {$color eq "green" && $bank == 1 ? $frame_buffer_middle_gap : $frame_buffer_gap}]
        set x_right [expr {$x - $gap}]
    }
}

# GAIN ROW
set gains {}
set x_left $gain_left
foreach color {red green blue} {
    set inst [find_macro *u_gain_${color}*]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [snap_to_site $x_left ceil]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$gain_top - $height}]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend gains $inst
    set x_left [expr {$x + $width + $gain_gap}]
}

# CHANNEL BLOCKAGES
# The placer would fill the channels between SRAMs with logic, and the
# global router then overflows at their mouths. Soft blockages keep them for
# the SRAM pins, and the west channel of the gain row too. The middle gap of
# the frame-buffer row stays open for the row flops.
foreach west [lrange $frame_buffers 0 end-1] east [lrange $frame_buffers 1 end] {
    lassign [macro_box $west] west_left west_bottom west_right west_top
    lassign [macro_box $east] east_left
    if {$east_left - $west_right > $frame_buffer_gap + 1.0} continue
    create_blockage -region [list $west_right $west_bottom $east_left $west_top] -soft
}
lassign [macro_box [lindex $gains 0]] gain_west gain_bottom
create_blockage -region [list $core_left $gain_bottom $gain_west $gain_top] -soft
foreach west [lrange $gains 0 end-1] east [lrange $gains 1 end] {
    lassign [macro_box $west] west_left west_bottom west_right west_top
    lassign [macro_box $east] east_left
    create_blockage -region [list $west_right $west_bottom $east_left $west_top] -soft
}

# PINS
# Every port must stand in the pin order file, which fixes its edge and its
# place along that edge in the base revision's coordinates.
set placed_ports {}
set pin_file [open $pin_order]
foreach line [split [read $pin_file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge layer position port
    if {[llength [get_ports -quiet $port]] != 1} {
        error "floorplan: pin order file names '$port', which the netlist lacks"
    }
    switch $edge {
        south { set location [list $position $die_bottom] }
        north { set location [list $position $die_top] }
        west  { set location [list 0 $position] }
        east  { set location [list $die_width $position] }
        default { error "floorplan: unknown edge '$edge' for $port" }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $port
}
close $pin_file
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} {
        error "floorplan: [get_full_name $port] is missing from $pin_order"
    }
}

# TAPS
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# The met5 straps are the block's supply pins and run out to the west and
# east edges, where the chip feeds them. The SRAM rings join them on met4.
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

run_hook after_floorplan
report_design_area
save_stage 1_floorplan
