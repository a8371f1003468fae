# CELLS OF THE START LAYOUT
# Every cell of 1.1 is locked and held for the whole ECO, so that repair, legalization and antenna
# diodes only add cells and size new ones
proc hold_start_cells {added} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $added [$inst getName]]} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc release_start_cells {held} {
    foreach inst [[block] getInsts] { $inst setDoNotTouch 0 }
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# NEW CELLS
# Names of the cells that the ECO added, from the cell list of the stage before
proc read_added {path} {
    set added {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "added"} { dict set added [lindex $line 1] 1 }
    }
    close $file
    return $added
}

proc write_cell_list {path before} {
    set file [open $path w]
    set now {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        dict set now $name 1
        set master [[$inst getMaster] getName]
        if {[string match *__fill_* $master]} continue
        if {![dict exists $before $name]} {
            puts $file [list added $name $master]
        } elseif {[lindex [dict get $before $name] 0] ne $master} {
            puts $file [list resized $name $master]
        }
    }
    dict for {name entry} $before {
        if {![dict exists $now $name] && ![string match *__fill_* [lindex $entry 0]]} { puts $file [list removed $name [lindex $entry 0]] }
    }
    close $file
}

# ROUTE
# Nets whose pins changed or moved lose their wires and are routed again, with the antenna repair
# of the route stage
proc route_touched {stage before rewired route_args} {
    global antenna_rounds diode_cell antenna_margin
    reroute_changed $stage $before $rewired $route_args
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas]
        puts "$stage: antenna round $round, $violations nets over the ratio"
        if {!$violations} break
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        detailed_placement
        detailed_route {*}$route_args
    }
}
