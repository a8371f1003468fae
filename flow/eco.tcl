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
            lappend held [$inst getName]
        }
    }
    return $held
}

# Nets that reach no new cell are held as well: the repair also pads paths that meet hold narrowly,
# and those of 1.1 stay as they were signed off
proc hold_start_nets {added} {
    set count 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set reaches 0
        foreach iterm [$net getITerms] {
            if {[dict exists $added [[$iterm getInst] getName]]} {
                set reaches 1
                break
            }
        }
        if {!$reaches} {
            $net setDoNotTouch 1
            incr count
        }
    }
    return $count
}

# The route's fresh database reads the held cells back as fixed and without dont_touch
proc release_start_cells {held} {
    foreach name $held { [[block] findInst $name] setPlacementStatus PLACED }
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

# LAYOUT FROM A DEF
# Both corners as open_corners reads them, and the grid's connections, which a DEF does not carry
proc open_layout_def {path} {
    global tech_lef cell_lef sram_lefs slow_lib fast_lib sram_libs layout_dont_use power_net ground_net
    define_corners ss ff
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_liberty -corner ss $slow_lib
    read_liberty -corner ff $fast_lib
    foreach lib $sram_libs {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
    set_dont_use $layout_dont_use
    read_def $path
    add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
    add_global_connection -net $power_net -pin_pattern {^vccd1$} -power
    add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
}

# ROUTE
# The router also moves the wires of nets beside those it routes, whatever their wire type. The
# touched nets (given, left without wires, or on new and changed cells, as the route stage's ECO
# rounds find them) are routed in a session of their own from the DEF, which holds every other net
# as special wires, and only their wiring is spliced back. The spliced layout then replaces the
# edited one in a fresh database.
proc route_held {stage before rewired mode} {
    global eco_dir
    set touched $rewired
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "$stage: [dict size $touched] nets to route again"
    write_def $eco_dir/${stage}_edits.def
    set list [open $eco_dir/${stage}_touched.txt w]
    puts $list [join [dict keys $touched] \n]
    close $list

    exec env ECO_ROUTE_STAGE=$stage [info nameofexecutable] -exit -no_splash flow/eco_route.tcl \
        >& $eco_dir/logs/${stage}_route.log
    exec python3 -B scripts/eco_splice.py $eco_dir/${stage}_edits.def $eco_dir/${stage}_route.def \
        $eco_dir/${stage}_routed.txt $eco_dir/${stage}_spliced.def

    ord::clear
    open_layout_def $eco_dir/${stage}_spliced.def
    read_tree_timing $mode
    if {$mode eq "func"} { read_sdc constraints/func_eco1.sdc }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set violations [check_antennas -report_file $eco_dir/reports/${stage}_antenna.rpt]
    puts "$stage: $violations nets over the antenna ratio after the splice"
    detailed_route -check_only -output_drc $eco_dir/reports/${stage}_drc.rpt {*}$::route_args
}
