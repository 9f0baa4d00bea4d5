source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(METAL_START)
read_constraints
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc db_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return "-"
    }
    string map [list "\\" ""] [$net getName]
}

# CONNECTION LIST
set rows {}
set in [open $::env(METAL_LIST)]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [regexp -all -inline {\S+} $line] inst_name pin before after
    if {$after eq ""} {
        error "metal: unreadable row: $line"
    }
    lappend rows [list $inst_name $pin $before $after]
}
close $in
puts "metal: [llength $rows] rows in the connection list"

# CONNECTIONS
# Every row must find its pin on the net that the list says it had, so a
# list written for another database stops here. Spare cells are held
# dont_touch, and are let go only while their pins move.
global_route -start_incremental
set touched {}
foreach row $rows {
    lassign $row inst_name pin before after
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "metal: $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {[net_name $old] ne $before} {
        error "metal: $inst_name/$pin is on [net_name $old], not on $before"
    }
    set net [$block findNet [db_name $after]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $after]]
        puts "metal: new net $after"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set touched [$net getName] 1
}

# WIRES OF CHANGED NETS
# The tie nets lose pins too, and are routed again with the rest.
set destroyed 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "metal: [dict size $touched] nets changed, $destroyed wires destroyed"
global_route -end_incremental

set out [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out [string map [list "\\" ""] $name]
}
close $out

# SCAN CHAINS
# A joined spare flop goes into the chain just before the released flop
# whose scan input the list moves onto the spare flop's output.
set joins {}
foreach row $rows {
    lassign $row inst_name pin before after
    if {$pin eq "Q" && [string match spare_* $inst_name]} {
        dict set spare_outputs $after $inst_name
    }
}
foreach row $rows {
    lassign $row inst_name pin before after
    if {$pin eq "SCD" && ![string match spare_* $inst_name]} {
        dict set joins $inst_name [dict get $spare_outputs $after]
    }
}
set in [open $::env(SCAN_CHAINS)]
set out [open $build_dir/scan_chains.txt w]
foreach line [split [read $in] \n] {
    if {[llength $line] != 2} continue
    lassign $line chain name
    if {[dict exists $joins $name]} {
        puts $out "$chain [dict get $joins $name]"
        puts "metal: [dict get $joins $name] joins chain $chain before $name"
        dict unset joins $name
    }
    puts $out $line
}
close $in
close $out
if {[dict size $joins] > 0} {
    error "metal: [dict keys $joins] in no chain"
}

save_stage 1_connect
write_def $build_dir/1_connect.def
