source flow/setup.tcl
read_db $build_dir/final/$top.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# TYPICAL PARASITICS
# The final stage extracts the slow and fast RC corners only. The nominal
# rules are run here, before the met5 straps are taken out below.
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rc_rules.nom.calibre
write_spef $handoff_dir/${top}_tt.spef

# ABSTRACT
# The met5 straps are the block's supply pins and the chip routes over
# them, so met5 must carry pins and no obstruction. Their special wires and
# the vias up to them are removed from this session's copy, and every layer
# up to met4 is then covered whole.
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] eq "met5"} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# OUTLINE
# The abstract's SIZE is the die's top right corner, and its FOREIGN point
# is 0 0, which is right only for a die that starts at the origin. The strip
# revision's starts at y = 40 um. Its abstract gets the die's own size, an
# ORIGIN that brings the shapes onto that footprint, and a FOREIGN point
# that does the same for the GDS, which keeps the layout's coordinates.
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set left [expr {[$die xMin] / $microns}]
    set bottom [expr {[$die yMin] / $microns}]
    set outline [format "FOREIGN %s %.11g %.11g ;\n  CLASS BLOCK ;\n  SIZE %.11g BY %.11g ;\n  ORIGIN %.11g %.11g ;" \
        $top $left $bottom [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}] [expr {0 - $left}] [expr {0 - $bottom}]]
    set file [open $handoff_dir/$top.lef]
    set abstract [read $file]
    close $file
    if {![regsub {FOREIGN [^;]*;\s*CLASS BLOCK ;\s*SIZE [^;]*;} $abstract $outline abstract]} {
        error "$handoff_dir/$top.lef: no FOREIGN, CLASS and SIZE lines"
    }
    set file [open $handoff_dir/$top.lef w]
    puts -nonewline $file $abstract
    close $file
}
