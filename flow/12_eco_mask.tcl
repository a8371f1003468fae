source flow/settings.tcl
source flow/open.tcl
source flow/corners.tcl
source flow/scan.tcl
source flow/eco.tcl

set eco_dir $::env(ECO_BUILD)
set stage 12_eco_mask
source $eco_dir/cones.tcl

open_corners 11_finish
read_tree_timing
read_sdc constraints/func_eco1.sdc
set build_dir $eco_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set_thread_count $route_threads
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
set scan_master_of [dict create {*}$scan_map]

# FREE SITES
# Filler cells and metal fill come back at the end of the ECO
set before [cell_snapshot]
global_route -start_incremental
remove_fillers
foreach fill [[block] getFills] { odb::dbFill_destroy $fill }
set first_stage [lindex $sync_stages 0]

# Scan flip-flops of 1.1 with their places, for the scan enable of the new ones
set scan_flops {}
foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} { lappend scan_flops [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]] }
}

# NEW CELLS
# Cone cells get new names, registers keep theirs. New registers are scan flip-flops from the start.
proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "$::stage: no cell $name" }
    return $master
}

proc scan_master {name} {
    global scan_master_of
    regexp {^(.*)_(\d+)$} $name -> family drive
    if {![dict exists $scan_master_of $family]} { error "$::stage: no scan twin for $name" }
    return [eco_master [dict get $scan_master_of $family]_$drive]
}

set new_insts {}
set new_nets {}
foreach entry $eco_cells {
    lassign $entry name master connections
    dict set new_insts $name [odb::dbInst_create [block] [eco_master $master] $name]
}
# Bus bits in a register's name are escaped in the database, as the netlist reader stored the 1.1 ones
proc escaped {name} { string map {[ \\[ ] \\]} $name }

foreach entry $eco_added_registers {
    lassign $entry name master
    set inst [odb::dbInst_create [block] [scan_master $master] [escaped $name]]
    dict set new_insts $name $inst
    set output [odb::dbNet_create [block] [escaped [regsub {\$.*$} $name ""]]]
    [$inst findITerm Q] connect $output
}

# Nets of the cone cells' outputs
proc eco_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [block] $name]
        if {$net eq "NULL"} { error "$::stage: net $name exists already" }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

# A reference of the cone names a net of the layout, a cone output, or a pin of a 1.1 register.
# Several layout nets may carry the same function: the one driven nearest to the new cell is taken
# once the cells have places.
proc resolve {reference} {
    set kind [lindex $reference 0]
    switch -- $kind {
        net { return [eco_net [lindex $reference 1]] }
        pin {
            set inst [[block] findInst [lindex $reference 1]]
            if {$inst eq "NULL"} { error "$::stage: no cell [lindex $reference 1] in the layout" }
            return [[$inst findITerm [lindex $reference 2]] getNet]
        }
        nets {
            set nets {}
            foreach name [lrange $reference 1 end] {
                set net [[block] findNet $name]
                if {$net eq "NULL"} { error "$::stage: no net $name in the layout" }
                lappend nets $net
            }
            return $nets
        }
        default { error "$::stage: reference $reference" }
    }
}

set choices {}
proc attach {inst pin reference} {
    global choices
    set nets [resolve $reference]
    if {[llength $nets] == 1} {
        [$inst findITerm $pin] connect $nets
    } else {
        lappend choices [list $inst $pin $nets]
    }
}

foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [dict get $new_insts $name]
    foreach {pin reference} $connections { attach $inst $pin $reference }
}
foreach entry $eco_added_registers {
    lassign $entry name master data
    set inst [dict get $new_insts $name]
    foreach {pin reference} $data { attach $inst $pin $reference }
}

# CHANGED REGISTERS
# Each changed register's data pin moves to its new cone; the old cone is swept once nothing reads it
set old_data_nets {}
foreach entry $eco_changed_pins {
    lassign $entry name pin reference
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "$stage: no register $name in the layout" }
    set iterm [$inst findITerm $pin]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    lappend choices [list $inst $pin [resolve $reference]]
}

# PLACES
# Each new cell starts at the mean of the cells that drive its inputs and read its outputs, in a
# few rounds so that cells between new cells settle too. Both stages of a synchronizer sit at the
# register that they sample, which keeps the crossing short.
proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc net_ends {net pin_is_output} {
    set points {}
    if {$net eq "NULL"} { return $points }
    foreach iterm [$net getITerms] {
        if {$pin_is_output == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "NONE"} { lappend points [center $inst] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    return $points
}

proc mean_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    return [list [expr {round($x)}] [expr {round($y)}]]
}

set pending {}
foreach choice $choices { dict lappend pending [[lindex $choice 0] getName] $choice }
for {set round 0} {$round < 12} {incr round} {
    dict for {name inst} $new_insts {
        set points {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            set points [concat $points [net_ends [$iterm getNet] [$iterm isOutputSignal]]]
        }
        if {[dict exists $pending $name]} {
            foreach choice [dict get $pending $name] {
                foreach net [lindex $choice 2] { set points [concat $points [net_ends $net 0]] }
            }
        }
        if {![llength $points]} continue
        lassign [mean_point $points] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set second_stage [lindex $sync_stages 1]
set to_second [list .$first_stage\[ .$second_stage\[]
set to_first [list .$second_stage\[ .$first_stage\[]
dict for {name inst} $new_insts {
    set second [string map $to_second $name]
    if {$second ne $name && [dict exists $new_insts $second]} {
        set source [[[$inst findITerm D] getNet] getFirstOutput]
        lassign [center [$source getInst]] x y
        $inst setLocation $x $y
        [dict get $new_insts $second] setLocation $x $y
    }
    if {[$inst getPlacementStatus] eq "NONE"} { error "$stage: no place for $name" }
}

# The nearest of several equal nets
proc driver_point {net} {
    set points [net_ends $net 1]
    if {![llength $points]} { return {0 0} }
    return [lindex $points 0]
}

proc nearest_net {inst nets} {
    # A port's own net only where no buffered copy of it exists
    set inner [lmap net $nets { if {[llength [$net getBTerms]]} continue else { set net } }]
    if {[llength $inner]} { set nets $inner }
    lassign [center $inst] x y
    set best ""
    foreach net $nets {
        lassign [driver_point $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

foreach choice $choices {
    lassign $choice inst pin nets
    [$inst findITerm $pin] connect [nearest_net $inst $nets]
}

# SWEEP
# Gates of the old cones that now drive nothing go, back to the registers, ports and gates that
# still have another reader
proc sweep {nets} {
    set removed 0
    set names [lmap net $nets { $net getName }]
    while {[llength $names]} {
        set net [[block] findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set read 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set read 1 }
        }
        if {$read} continue
        if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend names [[$iterm getNet] getName]
                lappend ::swept_inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

set swept_inputs {}
set swept [sweep $old_data_nets]
puts "$stage: [dict size $new_insts] cells built ([llength $eco_added_registers] registers), [llength $eco_changed_pins] register inputs changed, $swept cells swept"

# LEGAL PLACES
# Only the new cells move into free sites
set new_names {}
dict for {name inst} $new_insts { dict set new_names [$inst getName] 1 }
set held [hold_start_cells $new_names]
detailed_placement

# CLOCKS
# A new register hangs on the nearest free-running leaf of its clock that has room for it, and
# moves next to that leaf, with its second synchronizer stage beside the first. A bank gate never
# takes one: it opens only when its own bank loads. Copies of leaves near the registers' first
# places, hung on parents up to 120 um away, slowed 1.1 acquisition leaves by 0.26 ns, so a copy
# is made only where the clock has no leaf with room.
# A leaf is a clock buffer whose every load is a register, never a tree buffer above the gates
proc free_leaves {members} {
    set leaves {}
    foreach name $members {
        set net [[[[block] findInst $name] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(clkbuf|clkinv)_\d+$} [[[$driver getInst] getMaster] getName]]} continue
        set tree_loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_scan_flop [$iterm getInst]]} { set iterm } else continue
        }]
        if {![llength $tree_loads]} { dict set leaves [$net getName] $net }
    }
    return [dict values $leaves]
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

set leaf_copies 0
set leaf_moves 0
set leaf_pool {}
set groups [dict create {*}$eco_sibling_groups]
foreach entry $eco_added_registers {
    lassign $entry name master data clock_group reset_pin reset_group
    set inst [dict get $new_insts $name]
    set first [string map $to_first $name]
    if {$first ne $name && [dict exists $new_insts $first]} {
        lassign [center [dict get $new_insts $first]] x y
        $inst setLocation $x $y
    }
    if {![dict exists $leaf_pool $clock_group]} { dict set leaf_pool $clock_group [free_leaves [dict get $groups $clock_group]] }
    set leaves [dict get $leaf_pool $clock_group]
    if {![llength $leaves]} { error "$stage: no free leaf for $name" }
    set open [lmap leaf $leaves { if {[sink_count $leaf] < $cts_cluster_size} { set leaf } else continue }]
    lassign [center $inst] x y
    if {[llength $open]} {
        set leaf [nearest_net $inst $open]
        lassign [driver_point $leaf] lx ly
        if {abs($lx - $x) + abs($ly - $y) > [dbu [expr {$cts_leaf_diameter / 2.0}]]} {
            $inst setLocation $lx $ly
            incr leaf_moves
        }
    } else {
        # A copy of the nearest leaf cell, on the same parent net
        set leaf [nearest_net $inst $leaves]
        set original [[$leaf getFirstOutput] getInst]
        set copy [odb::dbInst_create [block] [$original getMaster] eco1_clock_leaf_$leaf_copies]
        foreach iterm [$original getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
        }
        set leaf [odb::dbNet_create [block] eco1_clock_leaf_${leaf_copies}_out]
        dict lappend leaf_pool $clock_group $leaf
        $leaf setSigType CLOCK
        [lindex [lmap iterm [$copy getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $leaf
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set new_insts [$copy getName] $copy
        incr leaf_copies
    }
    [$inst findITerm CLK] connect $leaf

    # Reset from the nearest buffer of the same reset net
    if {$reset_pin ne ""} {
        set nets {}
        foreach member [dict get $groups $reset_group] {
            set net [[[[block] findInst $member] findITerm $reset_pin] getNet]
            dict set nets [$net getName] $net
        }
        [$inst findITerm $reset_pin] connect [nearest_net $inst [dict values $nets]]
    }
}
puts "$stage: $leaf_moves registers moved to a free leaf with room, $leaf_copies leaf cells copied"
if {$leaf_copies || $leaf_moves} detailed_placement

# SCAN
# The new registers of each clock join the chain of that clock just ahead of its scan-out, in
# order of place, and the chain never ends on a first synchronizer stage. Their scan enable comes
# from the nearest 1.1 scan flip-flop.
proc chain_end {index} {
    set bterm [[block] findBTerm "scan_out\[$index\]"]
    set sink $bterm
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
        set sink [lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        set net [$sink getNet]
        set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL"} { error "$::stage: scan_out\[$index\] has no register behind it" }
    return [list [$driver getInst] $net $sink]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set units {}
dict for {name inst} $new_insts {
    if {[$inst findITerm SCE] eq "NULL" || [string map $to_second $name] ne $name} continue
    set tree [flop_tree $inst]
    set unit [list $inst]
    set first [string map $to_first $name]
    if {$first ne $name && [dict exists $new_insts $first]} { set unit [list [dict get $new_insts $first] $inst] }
    dict lappend units $tree $unit
}

dict for {tree tree_units} $units {
    set chains [lsearch -all -exact $scan_chain_trees $tree]
    if {![llength $chains]} { error "$stage: no scan chain on $tree" }
    set anchor [lindex $tree_units 0 0]
    set chain [lindex $chains 0]
    foreach index $chains {
        if {[distance [lindex [chain_end $index] 0] $anchor] < [distance [lindex [chain_end $chain] 0] $anchor]} { set chain $index }
    }
    lassign [chain_end $chain] last last_net sink

    # Nearest unit next, from the chain's last register
    set ordered {}
    set from $last
    while {[llength $tree_units]} {
        set best 0
        for {set at 1} {$at < [llength $tree_units]} {incr at} {
            if {[distance $from [lindex $tree_units $at 0]] < [distance $from [lindex $tree_units $best 0]]} { set best $at }
        }
        set unit [lindex $tree_units $best]
        set tree_units [lreplace $tree_units $best $best]
        set ordered [concat $ordered $unit]
        set from [lindex $unit end]
    }

    set previous $last_net
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        lassign [center $inst] x y
        set nearest [lindex $scan_flops 0 0]
        set nearest_distance ""
        foreach entry $scan_flops {
            lassign $entry flop fx fy
            set d [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest_distance eq "" || $d < $nearest_distance} {
                set nearest $flop
                set nearest_distance $d
            }
        }
        [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
        set previous [[$inst findITerm Q] getNet]
    }
    # The output buffer is a held 1.1 cell whose input moves to the new end of the chain
    set buffer [expr {[string match *dbITerm* $sink] ? [$sink getInst] : ""}]
    if {$buffer ne ""} { $buffer setDoNotTouch 0 }
    $sink disconnect
    $sink connect $previous
    if {$buffer ne ""} { $buffer setDoNotTouch 1 }
    puts "$stage: [llength $ordered] registers of $tree ahead of scan_out\[$chain\], after [$last getName]"
}

# TIMING
# Only the new cells and nets are repaired, on placement estimates, since the new nets have no
# wires yet. Hold in scan shift is repaired by the next stage.
estimate_parasitics -placement
report_tree_stage ${stage}_edits
set new_names {}
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
puts "$stage: [hold_start_nets $new_names] nets of 1.1 held"
repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# ROUTE
# Nets that lost a reader to the sweep lose the wire to it as well
set rewired {}
foreach name [lsort -unique $swept_inputs] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} { dict set rewired $name $net }
}
route_held $stage $before $rewired func
release_start_cells $held

save_stage $stage
write_cell_list $eco_dir/${stage}_cells.txt $before
extract_corners $stage
report_tree_stage $stage
