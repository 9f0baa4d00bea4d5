source flow/setup.tcl
open_stage 5_place
set block [ord::get_db_block]

# SCAN OUTPUTS
# The equivalence check compares the functional mode, in which the chains
# are not seen: the scan outputs go from this copy and from the reference.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
