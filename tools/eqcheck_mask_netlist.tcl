source flow/setup.tcl

# The layout comes from its database, the patched netlist from Verilog.
if {[info exists ::env(EQUIVALENCE_DATABASE)]} {
    read_db $::env(EQUIVALENCE_DATABASE)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_verilog $::env(EQUIVALENCE_SOURCE)
    link_design $top
}
set block [ord::get_db_block]

# SCAN OUTPUTS
# Both sides lose the scan outputs: the patched netlist ties them low and
# the layout drives them from the chains, which functional mode never sees.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(EQUIVALENCE_NETLIST)
