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
# The cells of 1.1 and of the stage before are all held, so that only the hold buffers are placed.
# Nets that reach no cell of the stage before are held too: the repair pads paths that meet hold
# narrowly, and those of 1.1 stay as they were signed off.
set held [hold_start_cells {}]
set added [read_added $eco_dir/12_eco_mask_cells.txt]
set held_nets 0
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set reaches 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            set reaches 1
            break
        }
    }
    if {!$reaches} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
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

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
density_fill -rules $fill_rules

save_stage $stage
write_cell_list $eco_dir/${stage}_cells.txt $before
write_verilog $eco_dir/$stage.v
extract_corners $stage
report_tree_stage $stage
