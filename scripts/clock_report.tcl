source flow/settings.tcl

# LIMITS
# Skew and insertion in ns at ss, per domain; a domain without an insertion limit has none
set clock_limits {
    acq_clk  {skew 0.6 insertion 3.0}
    core_clk {skew 0.6 insertion 3.5}
    link_clk {skew 0.6 insertion {}}
    apb_clk  {skew 0.6 insertion {}}
}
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
set counted 0
foreach clock [dict keys $clock_limits] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        dict lappend sinks $clock $arrival
        dict lappend names $clock [get_full_name $pin]
        incr counted
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[string match */clk1 [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} { lappend unclocked [get_full_name $pin] }
}

# CHECK
set failed 0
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
}
puts "clock: $counted clock pins counted"
foreach pin $unclocked { puts "clock: no clock reaches $pin" }
if {[llength $unclocked]} { incr failed }

if {$failed} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
