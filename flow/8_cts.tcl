source flow/settings.tcl
source flow/open.tcl
source flow/corners.tcl

open_corners 7_place_repair
read_timing
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# CLOCK ROOTS
# Each clock mux sits at its clock port, and the two core gates beside the core mux, so that every
# tree starts at its own edge of the die
proc move_to_port {pattern port} {
    set bterm [[block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [dbu 20], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [dbu 20], ([$box yMin] + [$box yMax]) / 2))}]
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
move_to_port u_clk_rst.u_acq_mux.u_cell acq_clk
move_to_port u_clk_rst.u_core_mux.u_cell core_clk
move_to_port u_clk_rst.u_core_gate.u_cell core_clk
move_to_port u_clk_rst.u_core_free_gate.u_cell core_clk
move_to_port u_clk_rst.u_link_mux.u_cell link_clk
move_to_port u_clk_rst.u_apb_mux.u_cell apb_clk

# TEST CLOCK REPEATERS
# With the muxes at their ports, the test clock runs from its port buffer to the north and east
# edges. One clkbuf_16 across the die gave 0.77 ns of slew at ss into the delay cells that the ECO
# puts ahead of the muxes, so each mux input gets its own chain of clock buffers along the straight
# line from the port buffer.
set port_box [[[block] findInst test_clk_port_buffer] getBBox]
set repeaters {}
foreach mux [concat $test_clock_reference $test_clock_muxes] {
    set mux_box [[[block] findInst $mux] getBBox]
    set dx [expr {[$mux_box xCenter] - [$port_box xCenter]}]
    set dy [expr {[$mux_box yCenter] - [$port_box yCenter]}]
    set count [expr {int(ceil([microns [expr {abs($dx) + abs($dy)}]] / $test_clock_spacing)) - 1}]
    set load [get_pins $mux/A1]
    for {set index $count} {$index >= 1} {incr index -1} {
        set x [microns [expr {[$port_box xCenter] + $dx * $index / ($count + 1)}]]
        set y [microns [expr {[$port_box yCenter] + $dy * $index / ($count + 1)}]]
        set repeater [insert_buffer -buffer_cell $test_clock_repeater_cell -load_pins $load -location [list $x $y] \
            -buffer_name test_clock_repeater -net_name test_clock_repeater]
        set load [get_pins [$repeater getName]/A]
        lappend repeaters $repeater
    }
}
foreach repeater $repeaters { $repeater setDoNotTouch 1 }
puts "cts: [llength $repeaters] test clock repeaters"
detailed_placement

# The ungated branch keeps the same gate cell as the gated one, so that the two stay balanced
set_dont_touch [get_cells {u_clk_rst.u_*_mux.u_cell u_clk_rst.u_core_gate.u_cell u_clk_rst.u_core_free_gate.u_cell}]

# LEAF LEVEL
# Every register and macro clock pin hangs from a leaf cell of its own cluster: a copy of its bank's
# clock gate, or a clock buffer for registers on a free branch. The trees are then built above the
# leaves only, so that a gate takes the place of a leaf buffer instead of adding a level below one.
proc placed_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        lappend sinks [list [microns [$box xCenter]] [microns [$box yCenter]] $iterm]
    }
    return $sinks
}

proc split_sinks {sinks size} {
    global cts_leaf_diameter
    if {![llength $sinks]} { return {} }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $size && hypot($dx, $dy) <= $cts_leaf_diameter} { return [list $sinks] }
    if {$count == 1} { return [list $sinks] }

    # Halves of whole clusters along the longer side
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
    set clusters [expr {($count + $size - 1) / $size}]
    set left [expr {$clusters > 1 ? $size * (($clusters + 1) / 2) : $count / 2}]
    return [concat [split_sinks [lrange $sorted 0 $left-1] $size] [split_sinks [lrange $sorted $left end] $size]]
}

proc place_leaf {cell cluster} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 0 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / [llength $cluster]}]
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
}

# The cluster's sinks move to a new clock net from the cell's output, and the cell to their center
proc hang_cluster {cell pin name cluster} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    [$cell findITerm $pin] connect $net
    foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    place_leaf $cell $cluster
}

proc clone_gate {gate} {
    global cts_gate_cluster_size
    set clusters [split_sinks [placed_sinks [[$gate findITerm GCLK] getNet]] $cts_gate_cluster_size]
    set master [$gate getMaster]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            place_leaf $gate $cluster
        } else {
            set copy [odb::dbInst_create [block] $master "[$gate getName]_$index"]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            hang_cluster $copy GCLK "[$gate getName]_${index}_gclk" $cluster
        }
        incr index
    }
    return [expr {$index - 1}]
}

proc new_leaf {net cluster} {
    global cts_leaf_buffer
    set name "clock_leaf_[incr ::leaf_index]"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_leaf_buffer] $name]
    [$buffer findITerm A] connect $net
    hang_cluster $buffer X ${name}_out $cluster
    return $buffer
}

# A spare flip-flop joins the nearest leaf buffer of its net that has room, so that the spare groups
# add few leaves to the trees; one with no such leaf near gets a leaf of its own
proc leaf_buffers {net} {
    global clock_gate_cell cts_cluster_size spare_leaf_reach
    set flops {}
    set spares {}
    foreach sink [placed_sinks $net] {
        set inst [[lindex $sink 2] getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_cell} continue
        if {[string match spare_* [$inst getName]]} {
            lappend spares $sink
        } else {
            lappend flops $sink
        }
    }
    set leaves {}
    foreach cluster [split_sinks $flops $cts_cluster_size] {
        set buffer [new_leaf $net $cluster]
        set box [$buffer getBBox]
        lappend leaves [list [microns [$box xCenter]] [microns [$box yCenter]] $buffer [llength $cluster]]
    }
    set alone {}
    set joined 0
    foreach sink $spares {
        lassign $sink x y iterm
        set best -1
        set best_distance $spare_leaf_reach
        set index 0
        foreach leaf $leaves {
            lassign $leaf lx ly buffer count
            set distance [expr {hypot($lx - $x, $ly - $y)}]
            if {$count < $cts_cluster_size && $distance <= $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0} {
            lappend alone $sink
            continue
        }
        set buffer [lindex $leaves $best 2]
        $iterm disconnect
        $iterm connect [[$buffer findITerm X] getNet]
        lset leaves $best 3 [expr {[lindex $leaves $best 3] + 1}]
        incr joined
    }
    set own [split_sinks $alone $cts_cluster_size]
    foreach cluster $own { new_leaf $net $cluster }
    incr ::spares_joined $joined
    incr ::spare_leaves [llength $own]
    return [expr {[llength $leaves] + [llength $own]}]
}

set root_nets {}
foreach root $clock_roots {
    lassign $root name pin
    lappend root_nets [[[[block] findInst $name] findITerm $pin] getNet]
}
set clones 0
set gates 0
foreach net $root_nets {
    foreach sink [placed_sinks $net] {
        set inst [[lindex $sink 2] getInst]
        if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
        incr clones [clone_gate $inst]
        incr gates
    }
}
set leaves 0
set leaf_index 0
set spares_joined 0
set spare_leaves 0
foreach net $root_nets { incr leaves [leaf_buffers $net] }
puts "cts: $gates bank gates with $clones copies, $leaves leaf buffers"
puts "cts: $spares_joined spare flip-flops on leaves of other registers, $spare_leaves leaves of spares alone"
detailed_placement

# TREES
estimate_parasitics -placement
set cts_options {}
run_hooks clock_tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -clk_nets [lmap net $root_nets { $net getName }] \
    -sink_clustering_size $cts_upper_cluster_size -sink_clustering_max_diameter $cts_upper_cluster_diameter \
    -apply_ndr full {*}$cts_options

# The repairs would size the leaf cells for area and break the clock slew limit at the registers
foreach inst [[block] getInsts] {
    if {[regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]] || [string match clock_leaf_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# PORT ROOT BUFFERS
# Each clock mux sits at its pin, so the root buffer that the tree builder puts between pin and mux
# drives a few um into one input and adds 0.19 ns to every sink. It is taken out in the database,
# since the resizer keeps clock buffers.
foreach port {acq_clk core_clk link_clk apb_clk} {
    set port_net [[[block] findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match *__clkbuf_* [[$root getMaster] getName]]} continue
    set root_net [[$root findITerm X] getNet]
    foreach iterm [$root_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $root} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $port_net
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    puts "cts: root buffer of $port taken out"
}

# GATED CORE ROOT
# The tree builder put the gated core tree's root buffer about 200 um from the root gate, so the
# gate (sdlclkp_4) drove that wire in 0.42 ns where the free gate takes 0.30 ns. The root buffer
# stands beside the gate instead, and its clkbuf_16 drives the whole trunk.
set core_gate [[block] findInst u_clk_rst.u_core_gate.u_cell]
set root_loads [lmap iterm [[[$core_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { $iterm getInst } else continue
}]
if {[llength $root_loads] != 1 || ![string match *__clkbuf_* [[[lindex $root_loads 0] getMaster] getName]]} {
    error "cts: the core root gate drives [llength $root_loads] cells, not one root buffer"
}
set gate_box [$core_gate getBBox]
[lindex $root_loads 0] setLocation [$gate_box xMax] [$gate_box yMin]
puts "cts: root buffer [[lindex $root_loads 0] getName] beside the core root gate"
set_propagated_clock [all_clocks]
detailed_placement

# TIMING WITH THE TREES
read_tree_timing
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# FREE CORE BRANCH
# The ungated core branch has a tree of its own, some levels shorter than the gated one, and its
# registers exchange data with the gated ones. Clock buffers after its gate bring the mean arrival
# of its registers to that of the gated branch.
proc branch_means {} {
    global free_root
    set free [clock_sinks [[[[block] findInst $free_root] findITerm GCLK] getNet]]
    set gated [clock_sinks [[[[block] findInst u_clk_rst.u_core_gate.u_cell] findITerm GCLK] getNet]]
    return [list [mean_arrival $free] [mean_arrival $gated]]
}

set free_root u_clk_rst.u_core_free_gate.u_cell
set free_box [[[block] findInst $free_root] getBBox]
set delays 0
lassign [branch_means] mean_free mean_gated
while {$mean_gated - $mean_free > $free_branch_step / 2} {
    set root_net [[[[block] findInst $free_root] findITerm GCLK] getNet]
    set loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $free_branch_buffer -load_pins $loads \
        -location [list [microns [$free_box xMax]] [microns [$free_box yMin]]] \
        -buffer_name core_free_delay -net_name core_free_delay
    incr delays
    detailed_placement
    estimate_parasitics -placement
    lassign [branch_means] mean_free mean_gated
}
puts [format "cts: %d buffers after the free core gate, mean arrival %.3f ns free and %.3f ns gated at ss" \
    $delays $mean_free $mean_gated]
report_tree_stage 8_cts_tree

# RESET TREES
# Placement repair buffered each reset net against ideal clocks, up to 16 levels deep. The buffers
# from each synchronizer's bypass mux down to the flip-flops are taken out and the nets buffered
# again by fanout, now that the clock arrivals are known.

# Placement repair may have put a buffer between the synchronizer and its bypass mux
proc bypass_output {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    foreach load $loads {
        if {[string match *__mux2_* [[$load getMaster] getName]]} { return [[$load findITerm X] getNet] }
    }
    foreach load $loads {
        if {![regexp {__(buf|clkbuf)_\d+$} [[$load getMaster] getName]]} continue
        set found [bypass_output [[$load findITerm X] getNet]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc reset_root {sync} {
    set flop [lindex [lmap inst [[block] getInsts] {
        if {[string match u_clk_rst.${sync}.sync_q* [$inst getName]]} { set inst } else continue
    }] 0]
    set root [bypass_output [[$flop findITerm Q] getNet]]
    if {$root eq ""} { error "cts: no bypass mux behind u_clk_rst.$sync" }
    return $root
}

proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            set found [concat $found [tree_buffers [[$inst findITerm X] getNet]]]
        }
    }
    return $found
}

set reset_buffers {}
foreach sync $reset_syncs {
    set root [reset_root $sync]
    set buffers [tree_buffers $root]
    puts "cts: reset tree of $sync from [$root getName], [llength $buffers] buffers taken out"
    set reset_buffers [concat $reset_buffers $buffers]
}
if {[llength $reset_buffers]} { remove_buffers {*}$reset_buffers }
repair_design
estimate_parasitics -placement
report_tree_stage 8_cts_reset

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_tree_stage 8_cts
save_stage 8_cts
