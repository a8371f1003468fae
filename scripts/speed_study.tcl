source flow/settings.tcl
source flow/open.tcl

set database $::env(STUDY_DB)
set corner $::env(STUDY_CORNER)
set mode $::env(STUDY_MODE)
set out $::env(STUDY_OUT)
set near_ns 0.3

# DESIGN
# One corner a session, as the sign-off times
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty [dict get [list ss $slow_lib ff $fast_lib] $corner]
foreach lib $sram_libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(STUDY_SPEF)]} {
    read_spef $::env(STUDY_SPEF)
    set wires "extracted ($::env(STUDY_SPEF))"
} elseif {[info exists ::env(STUDY_PLACEMENT)]} {
    estimate_parasitics -placement
    set wires "placement estimates"
} else {
    estimate_parasitics -global_routing
    set wires "global routes"
}

# FLOORPLAN PLACES
# Rows of macros against the north and south core edges; the widest space between two macros of a
# row is its gap, narrower ones are channels
set core [[block] getCoreArea]
set rows {north {} south {}}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
    dict lappend rows $row [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows north] { lindex $box 2 }]]
set south_top [tcl::mathfunc::max {*}[lmap box [dict get $rows south] { lindex $box 3 }]]
set gaps {}
foreach row {north south} {
    set edges [list [microns [$core xMin]]]
    foreach box [lsort -real -index 0 [dict get $rows $row]] { lappend edges [lindex $box 0] [lindex $box 1] }
    lappend edges [microns [$core xMax]]
    set widest {0 0}
    foreach {left right} $edges {
        if {$right - $left > [lindex $widest 1] - [lindex $widest 0]} { set widest [list $left $right] }
    }
    dict set gaps $row $widest
}

proc place_of {x y} {
    global north_bottom south_top gaps
    if {$y > $south_top && $y < $north_bottom} { return corridor }
    set row [expr {$y >= $north_bottom ? "north" : "south"}]
    lassign [dict get $gaps $row] left right
    if {$x >= $left && $x <= $right} { return "$row gap" }
    return "$row channel"
}

proc db_inst {pin} {
    if {[llength [info commands sta::sta_to_db_inst]]} { return [sta::sta_to_db_inst [$pin instance]] }
    return [[block] findInst [get_full_name [$pin instance]]]
}

proc pin_place {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [[block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] port]
    }
    set inst [db_inst $pin]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst getMaster] isBlock]} {
        return [list $x $y [expr {[lindex [place_of $x $y] 0] eq "north" ? "north row macro" : "south row macro"}]]
    }
    return [list $x $y [place_of $x $y]]
}

# CLASSES
# By the end point's register or port, after the checks that a path type decides
set classes {
    mac "lane multiply-accumulate" divider "lane divider" normalizer "lane normalizer" lane "other lane paths"
    combiner "combiner" framer "framer" core "other core register paths" sram_read "SRAM reads"
    sram_write "SRAM writes" crossing "crossing bounds" core_ports "irq and status*" gating "clock-gating checks"
    root_gate "core root gate u_clk_rst.u_core_gate" recovery "recovery" removal "removal" other "other domains and ports"
}

# The pins of a path end's data path, launch point first. The timers list a path from either end,
# and one of them with its clock network, which ends at the launch register's clock pin.
proc path_pins {end} {
    set pins [[$end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} { set pins [lreverse $pins] }
    set launch 0
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set port [[lindex $pins $index] liberty_port]
        if {$port ne "NULL" && [regexp {^(CLK|CLK_N|GATE_N|clk[01])$} [$port name]]} { set launch [expr {$index + 1}] }
    }
    return [lrange $pins $launch end]
}

proc start_of {end} {
    return [lindex [path_pins $end] 0]
}

proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    return [[[db_inst $pin] getMaster] isBlock]
}

proc class_of {end} {
    set pin [$end pin]
    set name [get_full_name $pin]
    set start [start_of $end]
    set role [$end check_role]
    if {$role in {recovery removal}} { return $role }
    if {[$end is_path_delay]} { return crossing }
    if {[$end is_output_delay]} {
        if {[regexp {^(irq|status\[\d+\])$} $name]} { return core_ports }
        return other
    }
    if {[$end is_gated_clock]} { return gating }
    if {![$pin is_top_level_port]} {
        set master [[[db_inst $pin] getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            if {[string match u_clk_rst.u_core_gate.* $name]} { return root_gate }
            return gating
        }
    }
    if {[on_macro $pin]} { return sram_write }
    if {[on_macro $start]} { return sram_read }
    set clock [$end target_clk]
    if {$clock eq "NULL" || [get_full_name $clock] ne "core_clk"} { return other }
    if {[regexp {^u_lane\[\d\]\.u_fit\.(u_mac_|u_cross\.)} $name]} { return mac }
    if {[regexp {^u_lane\[\d\]\.u_fit\.u_divider\.} $name]} { return divider }
    if {[regexp {^u_lane\[\d\]\.u_fit\.(u_sums_scale|u_uv_scale)\.} $name]} { return normalizer }
    if {[string match {u_lane\[*} $name]} { return lane }
    if {[string match u_comb.* $name]} { return combiner }
    if {[string match u_framer.* $name]} { return framer }
    return core
}

# PATHS
# Worst path of every end point, setup and recovery against the late side, hold and removal against
# the early one
set report [open $out.txt w]
set table [open $out.tsv w]
puts $table "side\tclass\tends\tnear\tworst_ns\tstart\tend\tstages\tstart_place\tend_place"
puts $report "$database, $mode at $corner, $wires, SPEED_GRADE $::env(SPEED_GRADE)"
foreach side {max min} {
    set worst {}
    set counts {}
    set nears {}
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    # Every end point's slack on request, to compare one timer or one set of wires with another
    if {[info exists ::env(STUDY_ENDS)]} { set listing [open $::env(STUDY_ENDS)_$side.tsv w] }
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set class [class_of $end]
        if {$side eq "min" && $class ni {removal}} { set class hold }
        set slack [expr {[$end slack] * 1e9}]
        if {[info exists listing]} { puts $listing "[get_full_name [$end pin]]\t$class\t[format %.4f $slack]" }
        dict incr counts $class
        if {$slack < $near_ns} { dict incr nears $class }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $end]
        }
    }
    if {[info exists listing]} { close $listing; unset listing }
    foreach class [concat [dict keys $classes] hold] {
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] slack end
        set points [path_pins $end]
        set stages [expr {([llength $points] - 1) / 2}]
        set start [get_full_name [start_of $end]]
        set finish [get_full_name [$end pin]]
        lassign [pin_place [start_of $end]] start_x start_y start_place
        lassign [pin_place [$end pin]] end_x end_y end_place
        set near [expr {[dict exists $nears $class] ? [dict get $nears $class] : 0}]
        set label [expr {$class eq "hold" ? "hold" : [dict get $classes $class]}]
        puts $table [join [list $side $label [dict get $counts $class] $near [format %.3f $slack] $start $finish $stages \
            [format "%s (%.0f, %.0f)" $start_place $start_x $start_y] [format "%s (%.0f, %.0f)" $end_place $end_x $end_y]] \t]
        puts $report [format "%-4s %-38s %6d ends %5d below %.1f ns  worst %7.3f ns  %s -> %s  %d stages  %s (%.0f, %.0f) -> %s (%.0f, %.0f)" \
            $side $label [dict get $counts $class] $near $near_ns $slack $start $finish $stages \
            $start_place $start_x $start_y $end_place $end_x $end_y]
    }
}
close $table

# WORST PATHS IN FULL
close $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $out.txt
report_checks -path_delay min -group_path_count 1 -digits 3 >> $out.txt
puts "study: $out.txt"
