# TWO CORNERS
# Setup binds at ss and hold at either corner. The SRAMs have a typical view only, which both
# corners read.
proc open_corners {name} {
    global build_dir
    read_corner_kit
    read_db $build_dir/$name.odb
}

proc read_corner_kit {} {
    global tech_lef cell_lef sram_lefs slow_lib fast_lib sram_libs layout_dont_use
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
}

# TIMING AFTER THE TREE
# Port delays count from the mean arrival that the tree gives
proc read_tree_timing {{mode func}} {
    global platform_dir
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    run_hooks constraints
}

# REPORTS
proc report_tree_stage {name} {
    global build_dir
    set report $build_dir/reports/$name.txt
    file mkdir [file dirname $report]
    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns >> $report
    report_design_area >> $report
    report_clock_skew -corner ss >> $report
    report_clock_min_period >> $report
    report_checks -path_delay max -scenes ss -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scenes ff -group_path_count 10 -format end >> $report
    report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report
    report_checks -path_delay min -scenes ff -fields {slew cap fanout} >> $report
    report_check_types -recovery -removal >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "%s: setup %.3f ns at ss, hold %.3f ns at ss and %.3f ns at ff, setup TNS %.3f ns, cell area %.0f um2" \
        $name [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
        [total_negative_slack -max] [cell_area]]
}

# EXTRACTION BY CORNER
# The slow corner takes the kit's maximum RC rules and the fast one the minimum rules, as sign-off
# does. With the maximum rules at both, shift-mode hold at ff read 0.10 ns where the minimum rules
# give -0.004 ns on the same routed database.
proc extract_corners {stage} {
    global rcx_rules_dir build_dir
    foreach {corner rules} {ss max ff min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $build_dir/${stage}_$corner.spef
    }
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/${stage}_$corner.spef }
}

# ECO ROUNDS
# Cells as they stand, so that the wires of every cell that an ECO adds, sizes or moves are redone
proc cell_snapshot {} {
    set cells {}
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc reroute_changed {stage before rewired route_args} {
    global build_dir
    set touched $rewired

    # The repair also drops the wires of nets that it tried and left as they were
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
    global_route -end_incremental
    if {[dict size $touched]} {
        detailed_route {*}$route_args
        run_hooks route_finish
        check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt
    }
}

# CLOCK SINKS
# Register and macro clock pins behind a clock net, through the tree's buffers, inverters and gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|clkinv|sdlclkp)_\d+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set sinks [concat $sinks [clock_sinks [$output getNet]]] }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}] }
    return $latest
}
