source flow/settings.tcl
source flow/open.tcl
source flow/corners.tcl
source flow/eco.tcl

# In scan shift every tree hangs off test_clk, so the new paths between trees (the mask crossing
# among them) need hold in shift as the 1.1 ECO stage gave it to the others. Only new cells and
# nets change.
set eco_dir $::env(ECO_BUILD)
set stage 13_eco_finish
set build_dir $eco_dir
open_corners 12_eco_mask
read_tree_timing $eco_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set_thread_count $route_threads
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

extract_corners ${stage}_before
report_tree_stage ${stage}_before
set before [cell_snapshot]
set stage_before $before
# The cells of 1.1 and of the stage before are all held, so that only the hold buffers are placed,
# and so are the nets that reach no cell of the stage before
set held [hold_start_cells {}]
set held_nets [hold_start_nets [read_added $eco_dir/12_eco_mask_cells.txt]]
puts "$stage: $held_nets nets of 1.1 held"

# HOLD IN SHIFT
# Buffers, as in the 1.1 ECO stage, since delay cells would take the same paths' setup in func
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
detailed_placement
route_held $stage $before {} $eco_mode
release_start_cells $held

# SLEW AND LOAD ON THE ROUTED WIRES
# The route moves new cells whose pins lie under held wires, after the repair has sized their
# nets, so the new nets are checked again on the extraction and repaired where they miss
for {set round 1} {$round <= $marker_rounds} {incr round} {
    extract_corners ${stage}_round
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "$stage: round $round, $misses slew and load misses on the routed wires"
    if {!$misses} break
    set before [cell_snapshot]
    set added [read_added $eco_dir/12_eco_mask_cells.txt]
    foreach inst [[block] getInsts] {
        if {![dict exists $stage_before [$inst getName]]} { dict set added [$inst getName] 1 }
    }
    set held [hold_start_cells {}]
    hold_start_nets $added
    set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}
    global_route -start_incremental
    repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
    detailed_placement
    route_held $stage $before {} $eco_mode
    release_start_cells $held
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
density_fill -rules $fill_rules

save_stage $stage
write_cell_list $eco_dir/${stage}_cells.txt $stage_before
write_verilog $eco_dir/$stage.v
extract_corners $stage
report_tree_stage $stage
