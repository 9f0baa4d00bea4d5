source flow/setup.tcl
set ::clock_tree_built 1
set start_stage [expr {[info exists ::env(DIODES_START)] ? $::env(DIODES_START) : "8_eco"}]
set diode_stage [expr {[info exists ::env(DIODES_STAGE)] ? $::env(DIODES_STAGE) : "9_diodes"}]
open_stage $start_stage
set block [ord::get_db_block]

# ANTENNA CHECK
# The router's antenna check passed a met3 wire into an SRAM input that the
# sign-off check fails (side-area ratio 655 against 400 at the gain SRAM's
# csb1): it counted the driver's diffusion, which only a higher metal
# joins. OpenROAD's check, which sign-off uses, finds such nets here.
set antenna_def $build_dir/$start_stage.def
set antenna_report $build_dir/reports/${diode_stage}_antenna.rpt
file mkdir $build_dir/reports
write_def $antenna_def
exec env ANTENNA_DEF=$antenna_def ANTENNA_REPORT=$antenna_report \
    openroad -no_splash -exit eco/strip/antenna_check.tcl > $build_dir/${diode_stage}_check.log 2>@1
if {![file exists $antenna_report]} {
    error "diodes: no antenna report from $build_dir/${diode_stage}_check.log"
}

# Each violating gate pin, by net.
set violations {}
set in [open $antenna_report]
foreach line [split [read $in] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
        continue
    }
    if {[regexp {^\s+Pin: +(\S+)} $line -> pin_name]} {
        continue
    }
    if {[string match "*VIOLATED*" $line]} {
        dict set violations $pin_name $net_name
    }
}
close $in
puts "diodes: [dict size $violations] gate pins break an antenna rule"
if {![dict size $violations]} {
    save_stage $diode_stage
    exit
}

# DIODES
# A diode goes beside each such pin, on its net.
remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster $diode_cell]
set added {}
set index 0
dict for {pin_name net_name} $violations {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "diodes: $pin_name from the antenna report is not a pin"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$iterm getNet] ne $net} {
        error "diodes: $pin_name is not on $net_name"
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master antenna_diode_[incr index]]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend added $diode
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "diodes: [$diode getName] on $net_name at $pin_name"
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental

# ROUTE AND FILL
set report_dir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/${diode_stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement
save_stage $diode_stage

# SECOND CHECK
# The rerouted nets must now pass the same check.
write_def $antenna_def
exec env ANTENNA_DEF=$antenna_def ANTENNA_REPORT=$antenna_report.after \
    openroad -no_splash -exit eco/strip/antenna_check.tcl > $build_dir/${diode_stage}_check_after.log 2>@1
set in [open $antenna_report.after]
set left [regexp -all {VIOLATED} [read $in]]
close $in
if {$left} {
    error "diodes: $left antenna violations left after the diodes, see $antenna_report.after"
}

extract_corners $diode_stage
report_stage $diode_stage
