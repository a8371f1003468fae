# DESIGN
set design_top ferrite_mvt
# 2.0 runs core_clk at 80 MHz and 2.1 at 100 MHz (constraints/periods.sdc); settings sized for the
# core period below give a value for each
set speed_grade $::env(SPEED_GRADE)
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# Run-time copies with an antenna gate area on every input pin, which the kit's views leave out
set sram_lefs [lmap master $sram_masters { file join $build_dir kit $master.lef }]
# Run-time copies without the 0.04 ns limit on address and mask pins, which no cell meets
set sram_libs [lmap master $sram_masters { file join $build_dir kit ${master}_TT_1p8V_25C.lib }]
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set power_net VDD
set ground_net VSS
set layout_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# SYNTHESIS
# Plain flip-flops only, each with a scan twin; latches and scan cells come from the scan stages
set synth_dont_use [concat $layout_dont_use sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*]
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_mux_cell sky130_fd_sc_hd__mux2_4

# FLOORPLAN
# The derivative's die of at most 3.6 mm2 sets the outline (specification, "Floorplan"): the south
# row with its two channels and the south gap gives the width, the two rows and the corridor the
# height. Macros, cells and taps fill about 68% of that core.
set utilization_window {0.665 0.70} ;# placed and finished design: 67.0% and 68.8% on the first layout
set aspect_window {1.9 2.1} ;# width over height, long edge north
set core_margin_x 10.12
set core_margin_y 10.88
set corridor_height 483.0 ;# between the data edges of the two rows
set south_gap 213.0 ;# between CMAP1 and GAIN, for the south pins and the control logic
set acq_band_height 0.0 ;# the north row is flush with the north edge and the hit ports enter in its gap
set address_channel 60.0 ;# least width of a channel faced by an address edge
set macro_halo 10.0 ;# routing-only strip for the port-1 tie nets
set min_row_width 14.0 ;# shorter row pieces get no tap
# Upper-row macro tops sit 1.42 um above a multiple of 6.9 um. A met4 pin at either SRAM edge is
# reached by a via to met3 that must keep 0.3 um from the SRAM's met3 ring, 0.62 um inside, so a
# met3 track has to pass between 0.24 um outside and 0.16 um inside the data edge and within
# 0.16 um of the port-1 edge. This offset puts tracks 0.20 um below the data edge and 0.10 um
# above the port-1 edge. At 0.8 um, 16 data pins were left with spacing markers.
set macro_top_grid {6.9 1.42}
set lane_table_pattern {*u_lane*u_table.u_macro}
set lower_row_patterns {*u_cmap0.u_macro *u_cmap1.u_macro *u_gain.u_macro *u_walk.u_macro}
set pin_layer_vertical met2
set pin_layer_horizontal met3
# Edges follow the port table; the north pins form five stretches, west to east, one to each fifth
# of the north gap
set pins_north {hit0_* hit1_* {acq_clk acq_stop_req acq_stop_ack} hit2_* hit3_*}
set pins_east {link_clk link_ready link_valid link_data*}
set pins_south {apb_* irq status* rst_n time_sync core_clk apb_clk test_clk test_mode scan_en scan_in* scan_out*}
# Pins keep release 1.4's order along their edge, at two routing tracks a pin. Clock and reset pins
# keep five tracks from their neighbours, since in 1.4's order at two tracks rst_n would touch
# apb_clk and test_clk would touch core_clk.
set pin_tracks 2
set spaced_pins {acq_clk core_clk link_clk apb_clk test_clk rst_n}
set spaced_pin_tracks 5
set signal_layers met1-met4
set clock_layers met3-met4

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met4_offset 13.57
set met5_pitch 27.2 ;# also over the macros, landing on their met4 ring
set met5_offset 13.6
# The met4 straps stop this far from the north and south edges of each SRAM, so that the met4 pins
# there can leave upward or downward before their via to met3
set sram_strap_gap 2.0

# SCAN
set scan_chain_count 8
# Chains by clock tree, so that none crosses trees; a tree left out joins a chain behind a lockup latch
set scan_chain_trees {core_clk core_clk core_clk core_clk acq_clk acq_clk apb_clk link_clk}
set scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_map {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
    sky130_fd_sc_hd__edfxbp sky130_fd_sc_hd__sedfxbp
}
# Register names of the stages of every synchronizer, first stage first
set sync_stages {meta_q sync_q}
set scan_strip_height 40.0 ;# serpentine order of each tree's flip-flops

# SPARE CELLS
# Each group, as the specification's "Spare cells" gives it: kind, cell and count. The flops are the
# design's own scan kinds; the tie cell's LO and HI outputs hold every input.
set spare_kinds {
    inv sky130_fd_sc_hd__inv_2 2
    nand2 sky130_fd_sc_hd__nand2_2 2
    nor2 sky130_fd_sc_hd__nor2_2 2
    aoi21 sky130_fd_sc_hd__a21oi_1 1
    oai21 sky130_fd_sc_hd__o21ai_1 1
    xnor2 sky130_fd_sc_hd__xnor2_1 1
    mux2 sky130_fd_sc_hd__mux2_1 1
    buf sky130_fd_sc_hd__buf_4 1
    dfr sky130_fd_sc_hd__sdfrtp_1 1
    dfx sky130_fd_sc_hd__sdfxtp_1 1
    tie sky130_fd_sc_hd__conb_1 1
}
# Cells of a group, west to east, in its lower and upper row; the tie cell keeps a site clear on
# each side
set spare_rows {
    {dfr 0 dfx 0 mux2 0}
    {inv 0 inv 1 nand2 0 nand2 1 tie 0 nor2 0 nor2 1 aoi21 0 oai21 0 xnor2 0 buf 0}
}
# Inputs held high; every other input of a gate and the flops' D are held low
set spare_high_pins {nand2 {A B} aoi21 {A1 A2 B1} buf {A} dfr {RESET_B}}
# Staggered lattice: rows 165 um apart, so that three rows span the corridor and each reaches a
# macro data edge, groups 200 um apart in a row, every other row shifted by half. The middle row
# runs along the corridor's centre line; every allowed lattice point takes a group.
set spare_pitch {200.0 165.0}
set spare_first_row 162.67 ;# um above the core's south edge, the corridor's centre less three rows
set spare_reach 125.0 ;# um from a logic cell to its nearest group centre
set spare_edge_band 30.0 ;# um from the core edge, where the port buffers and their repair sit
set spare_edge_reach 110.0 ;# um, the reach there
set spare_margin 20.0 ;# um from a group centre to a macro halo or a channel
set spare_search_step 5.0 ;# um between the places tried for an added group
set spare_edge_margin 13.0 ;# um from a group centre to the core edge, half a group's width
set spare_domain_flops 32 ;# nearest flip-flops whose clock domain a group's flops take
# The root net on which each domain's spare flops hang, a free-running net above every bank gate
set spare_roots {
    acq_clk {u_clk_rst.u_acq_mux.u_cell X} core_clk {u_clk_rst.u_core_free_gate.u_cell GCLK}
    link_clk {u_clk_rst.u_link_mux.u_cell X} apb_clk {u_clk_rst.u_apb_mux.u_cell X}
}

# PLACEMENT
set place_density 0.55
set place_seed 1

# REPAIR
set repair_max_fanout 16
array set port_inverter_cells {small sky130_fd_sc_hd__inv_4 large sky130_fd_sc_hd__clkinv_16}
set test_clock_port_cell sky130_fd_sc_hd__clkbuf_16
# Setup kept in hand at each repair on estimated wires and in the ECO stage. Against sign-off,
# single endpoints read up to 0.47 ns better on the trees' placement estimates, 0.37 ns on global
# routes and 0.30 ns on extracted wires in shift (run 021). At 80 MHz, release 1.2 had 2.24 ns on
# its worst register path, and repair aims above it with that error in hand, so no layout gives it
# away. At 100 MHz the margin is that error alone, so that repair does not work on paths that
# already pass (specification, "Release 2.1").
set setup_margin [dict get {2.0 2.45 2.1 0.55} $speed_grade]

# CLOCK TREES
# With buffers alone the core tree took eight clkbuf_16 stages of 0.31 to 0.47 ns each at ss and
# reached 3.58 ns against the 3.5 ns limit; clock inverters let a level cost half a buffer
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set test_clock_repeater_cell sky130_fd_sc_hd__clkbuf_8
set test_clock_spacing 500.0 ;# um between repeaters of the test clock
set cts_max_skew 0.40 ;# of the 0.6 ns limit, the rest left to routing and the fast corner
set cts_cluster_size 16
set cts_cluster_diameter 60.0
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set cts_leaf_diameter 54.0 ;# um, so that legalization leaves each leaf cluster within 60 um
set spare_leaf_reach 100.0 ;# um from a spare flip-flop to a leaf buffer of other registers that it may join
set cts_gate_cluster_size 12 ;# a gate drives less than a clkbuf_8 leaf: 16 sinks gave 157 ps of clock slew at tt
# The tree builder groups the leaf cells in turn. Groups of 16 within 60 um gave the core tree nine
# levels and 2.85 ns to the leaves; 64 within 200 um gave seven, but drivers of 27 leaves and
# 0.33 ns slew into the gates, and 3.49 ns of core insertion; 32 within 120 um gave 3.35 ns, and
# 3.71 ns once the gated core tree passed 6,200 sinks and took an eighth level. 48 within 170 um
# gave 3.32 ns on that placement, where 40 within 150 um built the same tree as 32 (run 031).
set cts_upper_cluster_size 48
set cts_upper_cluster_diameter 170.0
set free_branch_buffer sky130_fd_sc_hd__clkbuf_8
set free_branch_step 0.2 ;# ns, about one clkbuf_8 stage at ss
# Trees are built from the clock muxes and the core root gates down to the leaf cells
set clock_roots {
    {u_clk_rst.u_acq_mux.u_cell X} {u_clk_rst.u_core_gate.u_cell GCLK} {u_clk_rst.u_core_free_gate.u_cell GCLK}
    {u_clk_rst.u_link_mux.u_cell X} {u_clk_rst.u_apb_mux.u_cell X}
}
set hold_margin 0.12 ;# release 1.2 had 0.117 ns at ff
# Cells kept one site from their neighbours in every legalization from the tree on: a tie cell or
# and2_0 beside o21ai_0 and some others breaks the n-implant spacing rule (npc.2)
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set reset_syncs {u_acq_rst u_acq_chip_rst u_core_rst u_core_chip_rst u_link_rst u_link_chip_rst u_apb_rst}

# ROUTING
# Capacity held back on each layer in global route, so that detailed route finds room near pins
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
# Setup kept in hand by the route stage's repair on extracted wires, in func, where the router's
# extraction read at most 0.15 ns above sign-off at an endpoint of two routed layouts (run 021)
set routed_setup_margin 0.2
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30 ;# percent below the allowed ratios, for nets that the ECO reroutes
set antenna_rounds 3
# Load and slew kept this far (percent) under the limits on routed wires, since sign-off extracts
# with the kit's maximum RC, which read 8% over the route stage's own figure on one port buffer
set routed_cap_margin 15
set routed_slew_margin 10
set marker_rounds 2
set route_threads 8

# FINISH
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set fill_rules $platform_dir/fill.json
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# ECO
set eco_mode shift ;# constraints that the ECO repairs against
set test_clock_reference u_clk_rst.u_core_mux.u_cell
set test_clock_muxes {u_clk_rst.u_acq_mux.u_cell u_clk_rst.u_link_mux.u_cell u_clk_rst.u_apb_mux.u_cell}
set test_clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set test_clock_cell_delay 0.30 ;# ns at ss, driving the mux input beside it
set test_clock_max_cells 12
set eco_buffers {} ;# pairs of buffer cell and load pins
