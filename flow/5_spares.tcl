source flow/settings.tcl
source flow/open.tcl
source flow/scan.tcl

open_stage 5_global_place 0

# SPARE CELLS
# Groups of spare cells go into the standard-cell area after global placement, where the logic is
# known, and before the scan stitch, which chains their flip-flops with the others (specification,
# "Spare cells").

# PLACES
# Rectangles where no group may sit: each macro with its halo, and the channel blockages
set core [[block] getCoreArea]
set keep_out {}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo $macro_halo
    lappend keep_out [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

proc allowed {x y} {
    global keep_out core_box spare_margin spare_edge_margin
    lassign $core_box x0 y0 x1 y1
    set e $spare_edge_margin
    if {$x < $x0 + $e || $x > $x1 - $e || $y < $y0 + $e || $y > $y1 - $e} { return 0 }
    set m $spare_margin
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $m && $x < $bx1 + $m && $y > $by0 - $m && $y < $by1 + $m} { return 0 }
    }
    return 1
}

proc in_keep_out {x y} {
    global keep_out
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { return 1 }
    }
    return 0
}

# Logic cells: every standard cell but taps and ties. Global placement leaves some inside a halo or
# a channel, which legalization moves to its edge; the groups are placed for the others.
set logic {}
set flops {}
set left_out 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [list $tap_master [lindex $tie_cell 0]]} continue
    set box [$inst getBBox]
    set point [list [microns [$box xCenter]] [microns [$box yCenter]]]
    if {[is_scan_flop $inst]} { lappend flops [list {*}$point $inst] }
    if {[in_keep_out {*}$point]} {
        incr left_out
        continue
    }
    lappend logic $point
}
# Placement repair puts a buffer at every signal pin, so each pin counts as a logic cell at the
# nearest place in the core
lassign $core_box x0 y0 x1 y1
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend logic [list [expr {min($x1, max($x0, [microns [$box xCenter]]))}] \
            [expr {min($y1, max($y0, [microns [$box yCenter]]))}]]
    }
}
puts "5_spares: [llength $logic] logic cells and pins, $left_out more cells inside a halo or channel"

# Every lattice point in an allowed place, whether or not logic lies near it now, since repair,
# the trees and the macro buses fill the corridor after this stage
lassign $spare_pitch pitch_x pitch_y
lassign $core_box x0 y0 x1 y1
set groups {}
set lattice 0
set row 0
for {set y [expr {$y0 + $spare_first_row}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
    set points {}
    for {set x [expr {$x0 + $pitch_x / 2 * (1 + $row % 2)}]} {$x < $x1} {set x [expr {$x + $pitch_x}]} {
        lappend points $x
    }
    # A row that ends more than half a pitch from a core edge takes one more point at that edge,
    # where the macro buses enter the corridor's ends
    set west [expr {$x0 + $spare_edge_margin}]
    set east [expr {$x1 - $spare_edge_margin}]
    if {[lindex $points 0] - $west > $pitch_x / 2} { set points [linsert $points 0 $west] }
    if {$east - [lindex $points end] > $pitch_x / 2} { lappend points $east }
    foreach x $points {
        incr lattice
        if {[allowed $x $y]} { lappend groups [list $x $y] }
    }
    incr row
}
set from_lattice [llength $groups]

# Where a logic cell is still farther than the reach from every group, a group goes to the allowed
# place within reach of the cell that misses it most that brings the most such cells into reach,
# the nearest of those to the cell, until none is left. Repair adds buffers on the port nets after
# this stage, so cells and pins in the outermost rows take a shorter reach.
set reaches [lmap point $logic {
    lassign $point cx cy
    expr {min($cx - $x0, $x1 - $cx, $cy - $y0, $y1 - $cy) < $spare_edge_band ? $spare_edge_reach : $spare_reach}
}]
set distances [lmap point $logic {
    lassign $point cx cy
    set best inf
    foreach group $groups { set best [expr {min($best, hypot($cx - [lindex $group 0], $cy - [lindex $group 1]))}] }
    set best
}]
while {1} {
    set excess [lmap distance $distances reach $reaches { expr {$distance - $reach} }]
    set worst [tcl::mathfunc::max {*}$excess]
    if {$worst <= 0} break
    set at [lsearch -exact -real $excess $worst]
    if {[info exists tried($at)]} { error "5_spares: a group beside the cell at [lindex $logic $at] leaves it out of reach" }
    set tried($at) 1
    lassign [lindex $logic $at] cx cy
    set missing {}
    foreach point $logic over $excess reach $reaches {
        if {$over > 0} { lappend missing [list {*}$point $reach] }
    }
    set place {}
    set most 0
    set reach [lindex $reaches $at]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + $spare_search_step}]} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $spare_search_step}]} {
            set offset [expr {hypot($dx, $dy)}]
            if {$offset > $reach} continue
            set px [expr {$cx + $dx}]
            set py [expr {$cy + $dy}]
            if {![allowed $px $py]} continue
            set served 0
            foreach cell $missing {
                lassign $cell mx my mreach
                if {hypot($mx - $px, $my - $py) <= $mreach} { incr served }
            }
            if {$served > $most || ($served == $most && $offset < $nearest)} {
                set place [list $px $py]
                set most $served
                set nearest $offset
            }
        }
    }
    if {![llength $place]} { error "5_spares: no allowed place within reach of ($cx, $cy)" }
    puts [format "5_spares: a cell at (%.1f, %.1f) is %.1f um from every group; group added at (%.1f, %.1f) for %d cells" \
        $cx $cy [lindex $distances $at] {*}$place $most]
    lappend groups $place
    lassign $place gx gy
    set distances [lmap point $logic distance $distances {
        expr {min($distance, hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy))}
    }]
}
puts [format "5_spares: %d groups, %d from %d lattice points, %d added; farthest logic cell %.1f um from a group centre" \
    [llength $groups] $from_lattice $lattice [expr {[llength $groups] - $from_lattice}] \
    [tcl::mathfunc::max {*}$distances]]

# DOMAINS
# A group's flip-flops take the clock domain that most of its nearest flip-flops have
proc group_domain {x y} {
    global flops spare_domain_flops spare_roots
    set near [lsort -real -index 0 [lmap flop $flops {
        lassign $flop fx fy inst
        list [expr {hypot($fx - $x, $fy - $y)}] $inst
    }]]
    set votes {}
    foreach entry [lrange $near 0 [expr {$spare_domain_flops - 1}]] {
        set tree [flop_tree [lindex $entry 1]]
        if {[dict exists $spare_roots $tree]} { dict incr votes $tree }
    }
    if {![dict size $votes]} { error "5_spares: no domain near ($x, $y)" }
    set best ""
    dict for {tree count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} { set best $tree }
    }
    return $best
}

set domains [lmap group $groups { group_domain {*}$group }]

# A domain that wins no group takes the group nearest the centre of its flip-flops, so that every
# domain has spare flip-flops beside its own logic
dict for {tree root} $spare_roots {
    if {$tree in $domains} continue
    set points [lmap flop $flops { if {[flop_tree [lindex $flop 2]] eq $tree} { lrange $flop 0 1 } else continue }]
    if {![llength $points]} continue
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set nearest [lindex [lsort -real -index 0 [lmap group $groups {
        list [expr {hypot([lindex $group 0] - $cx, [lindex $group 1] - $cy)}] $group
    }]] 0 1]
    lset domains [lsearch -exact $groups $nearest] $tree
    puts [format "5_spares: %s won no group; the group at (%.1f, %.1f) takes it" $tree {*}$nearest]
}

# CELLS
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} { error "5_spares: no net on scan_en" }
set masters {}
foreach {kind cell count} $spare_kinds {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "5_spares: no cell $cell" }
    dict set masters $kind $master
}
set tie_kind tie
lassign $tie_cell tie_name high_pin low_pin
set site [dbu $site_width]
set height [dbu $row_height]
set spares {}
set by_domain {}
set index 0
foreach group $groups domain $domains {
    lassign $group gx gy
    dict incr by_domain $domain
    lassign [dict get $spare_roots $domain] root_name root_pin
    set clock [[[block] findInst $root_name] findITerm $root_pin]
    set clock_net [$clock getNet]
    set prefix spare_$index
    set cells {}
    # Two rows, each centred on the group's place
    set row_y [expr {[$core yMin] + (round(([dbu $gy] - [$core yMin]) / double($height)) - 1) * $height}]
    foreach row $spare_rows {
        set width 0
        foreach {kind number} $row { incr width [[dict get $masters $kind] getWidth] }
        set x [expr {[$core xMin] + round(([dbu $gx] - $width / 2 - [$core xMin]) / double($site)) * $site}]
        foreach {kind number} $row {
            set inst [odb::dbInst_create [block] [dict get $masters $kind] ${prefix}_${kind}_$number]
            if {$kind eq $tie_kind} { incr x $site }
            $inst setLocation $x $row_y
            $inst setPlacementStatus PLACED
            incr x [[dict get $masters $kind] getWidth]
            if {$kind eq $tie_kind} { incr x $site }
            dict set cells [list $kind $number] $inst
        }
        incr row_y $height
    }
    # Ties: the listed inputs high, every other input low
    set tie [dict get $cells [list $tie_kind 0]]
    set high [odb::dbNet_create [block] ${prefix}_high]
    set low [odb::dbNet_create [block] ${prefix}_low]
    [$tie findITerm $high_pin] connect $high
    [$tie findITerm $low_pin] connect $low
    dict for {key inst} $cells {
        lassign $key kind number
        if {$kind eq $tie_kind} continue
        set high_pins [expr {[dict exists $spare_high_pins $kind] ? [dict get $spare_high_pins $kind] : {}}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            switch -- $pin {
                CLK { $iterm connect $clock_net }
                SCE { $iterm connect $scan_enable }
                SCD { }
                default { $iterm connect [expr {$pin in $high_pins ? $high : $low}] }
            }
        }
        # A flip-flop reloads its own Q in shift until the stitch chains it, as the swapped ones do
        if {[$inst findITerm SCD] ne "NULL"} {
            set q [odb::dbNet_create [block] ${prefix}_${kind}_q]
            [$inst findITerm Q] connect $q
            [$inst findITerm SCD] connect $q
        }
        lappend spares [list $inst $kind $domain]
    }
    lappend spares [list $tie $tie_kind $domain]
    foreach net [list $high $low] { $net setDoNotTouch 1 }
    incr index
}
puts "5_spares: [llength $spares] spare cells, groups by domain: $by_domain"

# LEGALIZE, THEN HOLD
# The tie cell keeps a site clear on each side (DRC rule npc.2 beside some gates) while every cell
# is legalized; then the gates are kept from sizing, moving and removal, and the flip-flops only
# fixed in place, since the tree builder must still connect their clock pins.
set_placement_padding -masters $tie_name -left 1 -right 1
set moved 0.0
set places {}
foreach spare $spares { dict set places [[lindex $spare 0] getName] [[lindex $spare 0] getLocation] }
detailed_placement
foreach spare $spares {
    lassign $spare inst kind domain
    lassign [dict get $places [$inst getName]] bx by
    lassign [$inst getLocation] ax ay
    set moved [expr {max($moved, [microns [expr {abs($ax - $bx) + abs($ay - $by)}]])}]
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
}
puts [format "5_spares: legalized, largest move %.2f um" $moved]
check_placement -verbose

save_stage 5_spares
