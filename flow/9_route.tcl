source flow/settings.tcl
source flow/open.tcl
source flow/corners.tcl

open_corners 8_cts
read_tree_timing
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow, ahead of detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tree_stage 9_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_repair.rpt

# A trial can stop here and be judged on its repaired global routes (make global-route)
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    estimate_parasitics -global_routing
    report_tree_stage 9_global_route_repair
    save_stage 9_global_route
    exit
}

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
# Signals stay on met1 to met4; met5 carries only the grid
set_thread_count $route_threads
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt {*}$route_args -verbose 1

# Long wires found only by the detailed route get diodes or bridges, and are routed again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "9_route: antenna round $round, $violations nets over the ratio"
    if {!$violations} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/reports/9_route_drc.rpt {*}$route_args
}

# Nets at markers that the search did not clear lose their wires and are routed afresh
for {set round 1} {$round <= $marker_rounds} {incr round} {
    set report [open $build_dir/reports/9_route_drc.rpt]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    puts "9_route: marker round $round, [llength $nets] nets at markers"
    if {![llength $nets]} break
    foreach entry $nets {
        set net [[block] findNet [string map {\\ {}} [string range $entry 4 end]]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $build_dir/reports/9_route_drc.rpt {*}$route_args
}
run_hooks route_finish
check_antennas -report_file $build_dir/reports/9_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage 9_route
extract_corners 9_route
report_tree_stage 9_route

# SETUP ECO
# Setup was repaired on global routes, and detailed routing can take some of it back. Paths that
# miss the margin on the extracted wires are repaired here in func, as the ECO stage repairs hold
# in shift.
if {[worst_slack -max -corner ss] < $routed_setup_margin} {
    set before [cell_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $routed_setup_margin
    detailed_placement
    reroute_changed 9_route $before {} $route_args
    save_stage 9_route
    extract_corners 9_route
    report_tree_stage 9_route_setup
}
