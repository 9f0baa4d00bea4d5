source flow/setup.tcl
open_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
# Every flip-flop becomes its scan twin, the cell of the same name with a
# leading s, on the same nets. The scan data pins stay open until the chains
# are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "scan: $master has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan cells"
global_connect

run_hook after_scan_swap
save_stage 2_scan
