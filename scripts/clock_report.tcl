source flow/settings.tcl

# LIMITS
# Skew and insertion in ns at ss, per domain; a domain without an insertion limit has none
set clock_limits {
    acq_clk  {skew 0.6 insertion 3.0 balance 0.15}
    core_clk {skew 0.6 insertion 3.5 balance 0.15}
    link_clk {skew 0.6 insertion {} balance 0.15}
    apb_clk  {skew 0.6 insertion {} balance 0.15}
}
# A bank gate is a leaf of the tree, as the tree builder's clusters are
set gate_limits [dict create sinks $cts_cluster_size diameter $cts_cluster_diameter]
if {[info exists ::env(CLOCK_CASE)]} { source $::env(CLOCK_CASE) }

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Insertion is the tree's own delay at the corner, so the derates of the timing checks are taken off
unset_timing_derate
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_ESTIMATE)]} {
    estimate_parasitics -placement
} else {
    # The extraction reaches the timer only through a SPEF read back
    extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.max.calibre
    set spef [file rootname $::env(CLOCK_DEF)]_clock_report.spef
    write_spef $spef
    read_spef $spef
}

# SINKS
# Every register and macro clock pin that a clock reaches; a register pin that none reaches fails
set sinks {}
set names {}
set pin_objects {}
set counted 0
foreach clock [dict keys $clock_limits] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        dict lappend sinks $clock $arrival
        dict lappend names $clock [get_full_name $pin]
        dict lappend pin_objects $clock $pin
        incr counted
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[string match */clk1 [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} { lappend unclocked [get_full_name $pin] }
}

# GATED LEAVES
# Each bank gate drives one leaf cluster of registers, or one macro, with no tree cell below it
set failed 0
set root_gates [lmap root $clock_roots { lindex $root 0 }]
set gated_nets {}
set gate_count 0
set worst_sinks 0
set worst_diameter 0.0
set bad_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]] || [lsearch -exact $root_gates [$inst getName]] >= 0} continue
    incr gate_count
    set net [[$inst findITerm GCLK] getNet]
    dict set gated_nets [string map {\\ {}} [$net getName]] 1
    set xs {}
    set ys {}
    set tree_cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv|dlygate\w*|sdlclkp)_\d+$} [[$load getMaster] getName]]} { incr tree_cells }
        set box [expr {[[$load getMaster] isBlock] ? [$iterm getBBox] : [$load getBBox]}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2e3}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2e3}]
    }
    set sink_count [llength $xs]
    set diameter [expr {hypot([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set worst_sinks [expr {max($worst_sinks, $sink_count)}]
    set worst_diameter [expr {max($worst_diameter, $diameter)}]
    if {$tree_cells || $sink_count > [dict get $gate_limits sinks] || $diameter > [dict get $gate_limits diameter]} {
        lappend bad_gates [$inst getName]
    }
}
puts [format "clock: %d bank gates, at most %d sinks within %.1f um each (limits %d and %.1f um), %d outside them: %s" \
    $gate_count $worst_sinks $worst_diameter [dict get $gate_limits sinks] [dict get $gate_limits diameter] \
    [llength $bad_gates] [expr {[llength $bad_gates] ? "fail" : "pass"}]]
foreach gate [lrange $bad_gates 0 9] { puts "clock: gate outside the leaf limits $gate" }
if {[llength $bad_gates]} { incr failed }

# FREE LEAVES
# Registers named in CLOCK_FREE_SINKS must hang on a free-running leaf, never on a bank gate
set free_patterns [expr {[info exists ::env(CLOCK_FREE_SINKS)] ? $::env(CLOCK_FREE_SINKS) : {}}]
if {[info exists clock_free_extra]} { lappend free_patterns {*}$clock_free_extra }
if {[llength $free_patterns]} {
    set matched 0
    set on_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![llength [lmap pattern $free_patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        incr matched
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(clkbuf|clkinv)_\d+$} [[[$driver getInst] getMaster] getName]]} { lappend on_gates $name }
    }
    set verdict [expr {$matched && ![llength $on_gates] ? "pass" : "fail"}]
    if {$verdict eq "fail"} { incr failed }
    puts "clock: $matched registers named to hang on free leaves, [llength $on_gates] on other cells: $verdict"
    foreach name [lrange $on_gates 0 9] { puts "clock: not on a free leaf $name" }
}

# CHECK
foreach clock [dict keys $clock_limits] {
    set limits [dict get $clock_limits $clock]
    if {![dict exists $sinks $clock]} {
        puts "clock: $clock has no sinks"
        incr failed
        continue
    }
    set arrivals [dict get $sinks $clock]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$late - $early}]
    set verdict pass
    if {$skew > [dict get $limits skew]} { set verdict fail }
    set insertion_limit [dict get $limits insertion]
    if {$insertion_limit ne "" && $late > $insertion_limit} { set verdict fail }
    if {$verdict eq "fail"} { incr failed }
    set pins [dict get $names $clock]
    set first [lindex $pins [lsearch -exact $arrivals $early]]
    set last [lindex $pins [lsearch -exact $arrivals $late]]
    puts [format "clock: %-8s %5d sinks, insertion %.3f to %.3f ns (limit %s), skew %.3f ns (limit %.3f): %s" \
        $clock [llength $arrivals] $early $late [expr {$insertion_limit eq "" ? "none" : $insertion_limit}] \
        $skew [dict get $limits skew] $verdict]
    puts "clock: $clock earliest $first, latest $last"

    # Gated against free leaves
    set gated {}
    set free {}
    foreach pin [dict get $pin_objects $clock] arrival $arrivals {
        set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
        if {[dict exists $gated_nets $net]} { lappend gated $arrival } else { lappend free $arrival }
    }
    if {[llength $gated] && [llength $free]} {
        set mean_gated [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
        set mean_free [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        set offset [expr {$mean_gated - $mean_free}]
        set verdict [expr {abs($offset) <= [dict get $limits balance] ? "pass" : "fail"}]
        if {$verdict eq "fail"} { incr failed }
        puts [format "clock: %-8s gated %d sinks at %.3f to %.3f ns, mean %.3f; free %d at %.3f to %.3f ns, mean %.3f; offset %+.3f ns (limit %.3f): %s" \
            $clock [llength $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] $mean_gated \
            [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] $mean_free \
            $offset [dict get $limits balance] $verdict]
    }
}
puts "clock: $counted clock pins counted"
foreach pin $unclocked { puts "clock: no clock reaches $pin" }
if {[llength $unclocked]} { incr failed }

if {$failed} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
