# CORE RESET BRANCH
# The synchronized core reset runs from the synchronizer at the east edge
# over the whole die, and slew repair buffers it as one chain along its
# Steiner tree. On the 5.4 mm outline the AHB slave beside the synchronizer
# came some 40 buffers down that chain, after a detour through the west
# half, and missed setup by up to 0.95 ns. The loads near the driver get a
# buffer of their own beside it. Later repair may move that buffer and chain
# it again, so a caller can keep it in place with dont_touch. Buffers already
# on the net are taken out first, so that a tree built on an earlier layout
# is planned again.

proc is_plain_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]
}

proc reset_root_net {} {
    set block [ord::get_db_block]
    set pins [get_pins -of_objects [get_cells u_scheduler.*] -filter "lib_pin_name == RESET_B"]
    if {![llength $pins]} {
        error "reset branch: no scheduler register has a reset pin"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "reset branch: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_plain_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Buffers of the tree below a net, and the pins that they feed.
proc reset_tree {net buffers_var loads_var} {
    upvar $buffers_var buffers $loads_var loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst]} {
            lappend buffers $inst
            reset_tree [[$inst findITerm X] getNet] buffers loads
        } else {
            lappend loads $iterm
        }
    }
}

proc core_reset_branch {reach cell keep} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [reset_root_net]
    set root_name [$root getName]

    set buffers {}
    set loads {}
    reset_tree $root buffers loads
    if {[llength $buffers]} {
        set names [lmap inst $buffers { string map {\\ {}} [$inst getName] }]
        if {[llength [get_cells $names]] != [llength $names]} {
            error "reset branch: not every buffer of the tree is found by name"
        }
        remove_buffers {*}$names
    }
    set root [$block findNet $root_name]
    puts "reset branch: [llength $buffers] buffers taken off $root_name, [llength $loads] loads"

    lassign [[[$root getFirstOutput] getInst] getLocation] driver_x driver_y
    set near_cells {}
    foreach iterm [$root getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {[$iterm isInputSignal] && abs($x - $driver_x) + abs($y - $driver_y) < $reach * $dbu} {
            dict set near_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
        }
    }
    set near_loads {}
    foreach pin [get_pins -of_objects [get_nets $root_name] -filter "direction == input"] {
        if {[dict exists $near_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend near_loads $pin
        }
    }
    if {![llength $near_loads]} {
        error "reset branch: no load of $root_name within $reach um of its driver"
    }
    insert_buffer -buffer_cell $cell -load_pins $near_loads -buffer_name core_reset_branch \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
    set branch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $near_loads 0]] -filter "direction == output"]]
    if {[llength $branch] != 1 || [get_property $branch ref_name] ne $cell} {
        error "reset branch: the near loads are not driven by one new $cell"
    }
    if {$keep} {
        set_dont_touch $branch
    }
    puts "reset branch: [llength $near_loads] loads within $reach um on [get_full_name $branch]"
}
