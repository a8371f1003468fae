source flow/settings.tcl
source flow/open.tcl
source flow/corners.tcl

# Functional timing is closed by the route stage. What is left is hold in scan shift, where every
# tree hangs off test_clk: paths between domains, timed in func only for setup, see the core tree
# capture up to 1.5 ns after the apb tree launches. The ECO therefore times the shift constraints.
open_corners 9_route
read_tree_timing $eco_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set_thread_count $route_threads
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

extract_corners 10_eco_before
report_tree_stage 10_eco_before

set before [cell_snapshot]

global_route -start_incremental

# UNGATED CORE BRANCH
# The clock tree stage delays the ungated branch to the gated one's mean arrival on placement
# estimates, with a chain of buffers behind the always-enabled gate. Routed, the gated trunks can
# come out faster than that chain, and its latest sinks would then set the core insertion delay, so
# links of the chain are taken out until the ungated branch ends no later than the gated one.
set free_gate [[block] findInst u_clk_rst.u_core_free_gate.u_cell]
set gated_gate [[block] findInst u_clk_rst.u_core_gate.u_cell]
set free_sinks [clock_sinks [[$free_gate findITerm GCLK] getNet]]
set gated_sinks [clock_sinks [[$gated_gate findITerm GCLK] getNet]]
set excess [expr {[latest_arrival $free_sinks] - [latest_arrival $gated_sinks]}]

# The chain, from the free gate towards its tree
set chain {}
set net [[$free_gate findITerm GCLK] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set link [[lindex $loads 0] getInst]
    if {![string match core_free_delay* [$link getName]]} break
    lappend chain $link
    set net [[$link findITerm X] getNet]
}
set link_delay 0.0
if {[llength $chain]} {
    set first [lindex $chain 0]
    set link_delay [expr {[get_property [get_pins [$first getName]/X] arrival_max_rise] - \
        [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
}
set cut 0
if {$link_delay > 0} { set cut [expr {min([llength $chain], int(ceil($excess / $link_delay)))}] }
puts [format "10_eco: ungated branch ends %.3f ns after the gated one, chain of %d links of %.3f ns, %d taken out" \
    $excess [llength $chain] $link_delay [expr {max(0, $cut)}]]
# The resizer keeps clock buffers (RSZ-0097), so each link is taken out in the database: its loads
# move to its input net, which is routed again
set rewired {}
$free_gate setDoNotTouch 0
foreach link [lrange $chain 0 [expr {$cut - 1}]] {
    set input [[$link findITerm A] getNet]
    set output [[$link findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $link} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $link
    dict unset rewired [$output getName]
    odb::dbNet_destroy $output
    dict set rewired [$input getName] $input
}
$free_gate setDoNotTouch 1

# TEST CLOCK BRANCHES
# In shift each functional tree hangs off test_clk behind its own mux. Each mux gets delay cells
# ahead of its test input until its tree's mean sink arrival lies within half a cell of the latest
# tree's, so that paths between domains hold in shift. The latest tree is not always the core
# tree: with a faster core tree, the acq tree ended 0.55 ns after it (run 021).
proc tree_mean {mux} {
    return [mean_arrival [clock_sinks [[[[block] findInst $mux] findITerm X] getNet]]]
}

set test_muxes [concat $test_clock_reference $test_clock_muxes]
set latest_mean [tcl::mathfunc::max {*}[lmap mux $test_muxes { tree_mean $mux }]]
foreach mux $test_muxes {
    unset_dont_touch [get_cells $mux]
    for {set count 0} {$count < $test_clock_max_cells} {incr count} {
        set lag [expr {$latest_mean - [tree_mean $mux]}]
        if {$count == 0} { set first_lag $lag }
        if {$lag < $test_clock_cell_delay / 2.0} break
        set cell [insert_buffer -buffer_cell $test_clock_delay_cell -load_pins [get_pins $mux/A1] \
            -buffer_name test_delay -net_name test_delay]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set rewired [$net getName] $net }
        }
    }
    puts [format "10_eco: %s %.3f ns behind the latest tree in shift, %d delay cells, %.3f ns left" \
        $mux $first_lag $count $lag]
    set_dont_touch [get_cells $mux]
}

# EDITS
set setup [worst_slack -max -corner ss]
set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "10_eco: after the branch balance in %s, setup %.3f ns, hold %.3f ns, %d slew and load misses" $eco_mode $setup $hold $limits]

# The ECO times shift alone, so its hold cells must not take the setup of the same paths in func.
# Delay cells are several times slower at ss than at ff (a dlygate4sd3 gave 1.54 ns at ss to mend
# 0.1 ns at ff on time_sync, which then missed func setup by 1.26 ns), while plain buffers scale
# like the paths themselves, so hold is mended with buffers here.
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}

# Buffers named in eco_buffers go in first, each ahead of its load pins; then repair of loads and
# slews with margin, and of timing where the extracted wires still miss
set count 0
foreach {cell pins} $eco_buffers {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name eco_buffer_$count -net_name eco_net_$count
    incr count
}
repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
if {$setup < 0} { repair_timing -setup -setup_margin $setup_margin }
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    # Hold cells can land on long nets beyond their own load limit, and the buffers that mend the
    # load can take back some of the hold delay
    repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# REROUTE
reroute_changed 10_eco $before $rewired $route_args

save_stage 10_eco
extract_corners 10_eco
report_tree_stage 10_eco
