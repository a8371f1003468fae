proc read_kit {} {
    global tech_lef cell_lef sram_lefs slow_lib sram_libs layout_dont_use
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_liberty $slow_lib
    foreach lib $sram_libs { read_liberty $lib }
    set_dont_use $layout_dont_use
}

proc read_timing {} {
    global platform_dir
    read_sdc constraints/func.sdc
    source $platform_dir/setRC.tcl
    run_hooks constraints
}

proc open_stage {name {timing 1}} {
    global build_dir
    read_kit
    read_db $build_dir/$name.odb
    if {$timing} { read_timing }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc run_hooks {step} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook [file join $::env(FLOW_HOOKS) $step.tcl]
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}

proc report_stage {name} {
    global build_dir
    set report $build_dir/reports/$name.txt
    file mkdir [file dirname $report]
    report_worst_slack -max > $report
    report_tns >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 10 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} >> $report
    puts [format "%s: worst slack %.3f ns, total negative slack %.3f ns, cell area %.0f um2" \
        $name [worst_slack -max] [total_negative_slack -max] [cell_area]]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}] }
    }
    return $area
}

# Cells left driving nothing once their last load is taken off a net
proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} return
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
}
