source flow/settings.tcl
source flow/open.tcl
source flow/eco.tcl

# The touched nets of an ECO stage, routed apart from the layout: the stage writes its edited DEF
# and the list of nets, and splices the routed nets back
set eco_dir $::env(ECO_BUILD)
set stage $::env(ECO_ROUTE_STAGE)
open_layout_def $eco_dir/${stage}_edits.def
set list [open $eco_dir/${stage}_touched.txt]
set touched {}
foreach name [split [string trim [read $list]] \n] { dict set touched $name 1 }
close $list

# HELD NETS
# Every net that keeps its wiring becomes special, each of its shapes a special wire, which the
# router takes as fixed metal. Neither wire type FIXED nor dont_touch keeps it from moving them.
set row_height_dbu [dbu $row_height]
set site_dbu [dbu $site_width]
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
}

proc rows_of {y_min y_max} {
    global rows row_height_dbu
    set found {}
    dict for {y row} $rows {
        if {$y < $y_max && $y + $row_height_dbu > $y_min} { lappend found $y }
    }
    return $found
}

set held_met1 {}
proc hold_box {net x_min y_min x_max y_max} {
    global held_met1
    foreach y [rows_of $y_min $y_max] { dict lappend held_met1 $y [list $x_min $y_min $x_max $y_max [$net getName]] }
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
            if {"met1" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                hold_box $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            if {[$layer getName] eq "met1"} { hold_box $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "$stage: [dict size $touched] nets to route, $held nets held as special wires"

# PIN ACCESS
# A new cell may sit in a site where held met1 wires cross its pins, which the router then can't
# reach. Such cells move to the nearest free place, within a few rows, where every pin keeps met1
# spacing from held wires. Where there is none, the held nets over its pins are routed again.
set pin_clearance [dbu 0.14]
set search_rows 20
set search_sites 200
set released {}

proc pin_blockers {inst} {
    global held_met1 pin_clearance released
    set blockers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x_min [expr {[$box xMin] - $pin_clearance}]
        set x_max [expr {[$box xMax] + $pin_clearance}]
        set y_min [expr {[$box yMin] - $pin_clearance}]
        set y_max [expr {[$box yMax] + $pin_clearance}]
        foreach y [rows_of $y_min $y_max] {
            if {![dict exists $held_met1 $y]} continue
            foreach held [dict get $held_met1 $y] {
                lassign $held hx_min hy_min hx_max hy_max net
                if {$hx_min < $x_max && $hx_max > $x_min && $hy_min < $y_max && $hy_max > $y_min && ![dict exists $released $net]} {
                    dict set blockers $net 1
                }
            }
        }
    }
    return [dict keys $blockers]
}

proc release_net {name} {
    global released touched
    set net [[block] findNet $name]
    odb::dbNet_destroySWires $net
    $net clearSpecial
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    dict set released $name 1
    dict set touched $name 1
}

# Spans of cells and blockages in each row
proc row_spans {} {
    set spans {}
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        foreach y [rows_of [$box yMin] [$box yMax]] { dict set spans $y [$inst getName] [list [$box xMin] [$box xMax]] }
    }
    foreach blockage [[block] getBlockages] {
        set box [[$blockage getBBox] getBox]
        foreach y [rows_of [$box yMin] [$box yMax]] { dict set spans $y blockage_$blockage [list [$box xMin] [$box xMax]] }
    }
    return $spans
}

proc clear_pins {} {
    global rows row_height_dbu site_dbu search_rows search_sites padded_masters stage
    set spans [row_spans]
    set moved 0
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![llength [pin_blockers $inst]]} continue
        set name [$inst getName]
        lassign [$inst getLocation] x0 y0
        set orient0 [$inst getOrient]
        set width [[$inst getMaster] getWidth]
        set gap [expr {[[$inst getMaster] getName] in $padded_masters ? $site_dbu : 0}]
        set reach [expr {$search_sites * $site_dbu + $width + $site_dbu}]
        set candidates {}
        for {set row -$search_rows} {$row <= $search_rows} {incr row} {
            set y [expr {$y0 + $row * $row_height_dbu}]
            if {![dict exists $rows $y]} continue
            set near {}
            dict for {other span} [dict get $spans $y] {
                lassign $span x_min x_max
                if {$other ne $name && $x_max > $x0 - $reach && $x_min < $x0 + $reach} { lappend near $span }
            }
            for {set site -$search_sites} {$site <= $search_sites} {incr site} {
                set x [expr {$x0 + $site * $site_dbu}]
                set orient ""
                foreach segment [dict get $rows $y] {
                    lassign $segment segment_orient row_min row_max
                    if {$x >= $row_min && $x + $width <= $row_max} { set orient $segment_orient }
                }
                if {$orient eq ""} continue
                set free 1
                foreach span $near {
                    lassign $span x_min x_max
                    if {$x_min < $x + $width + $gap && $x_max > $x - $gap} {
                        set free 0
                        break
                    }
                }
                if {$free} { lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient] }
            }
        }
        # The nearest clear place; else the nearest one where no clock net crosses the pins, whose
        # blockers are routed again, since a rerouted clock wire moves the 1.1 tree's arrivals
        set found 0
        set fallback ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            set blockers [pin_blockers $inst]
            if {![llength $blockers]} {
                set found 1
                break
            }
            if {$fallback eq "" && ![llength [lmap net $blockers { if {[[[block] findNet $net] getSigType] eq "CLOCK"} { set net } else continue }]]} {
                set fallback $candidate
            }
        }
        if {!$found} {
            if {$fallback eq ""} { set fallback [list 0 $x0 $y0 $orient0] }
            lassign $fallback distance x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            foreach net [pin_blockers $inst] { release_net $net }
            if {$x == $x0 && $y == $y0} continue
        }
        dict unset spans $y0 $name
        dict set spans $y $name [list $x [expr {$x + $width}]]
        incr moved
    }
    return $moved
}
puts "$stage: [clear_pins] new cells moved clear of held wires, [dict size $released] held nets released over pins"

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $padded_masters -left 1 -right 1
file mkdir $eco_dir/reports
global_route -congestion_report_file $eco_dir/reports/${stage}_route_congestion.rpt
set_thread_count $route_threads
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
detailed_route -output_drc $eco_dir/reports/${stage}_route_drc.rpt {*}$route_args
run_hooks route_finish

# ANTENNAS
# Diodes go on the routed nets alone, since the held ones are special
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "$stage: antenna round $round, $violations nets over the ratio"
    if {!$violations} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    puts "$stage: [clear_pins] new cells moved clear of held wires, [dict size $released] held nets released over pins"
    detailed_route -output_drc $eco_dir/reports/${stage}_route_drc.rpt {*}$route_args
}
check_antennas -report_file $eco_dir/reports/${stage}_route_antenna.rpt

# Held nets leave their shapes behind, since only the routed nets go back into the layout
foreach net [[block] getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { odb::dbNet_destroySWires $net }
}
write_def $eco_dir/${stage}_route.def
set list [open $eco_dir/${stage}_routed.txt w]
puts $list [join [dict keys $touched] \n]
close $list
