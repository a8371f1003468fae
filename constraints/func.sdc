# CLOCKS
source constraints/periods.sdc
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup [period_share $acq_period 3] [get_clocks acq_clk]
set_clock_uncertainty -setup [period_share $core_period 3] [get_clocks core_clk]
set_clock_uncertainty -setup [period_share $link_period 3] [get_clocks link_clk]
set_clock_uncertainty -setup [period_share $apb_period 3] [get_clocks apb_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flip-flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set clock_ports [get_ports {acq_clk core_clk link_clk apb_clk test_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [delete_from_list [all_inputs] $clock_ports]
set_load 0.1 [all_outputs]
set_load 1.0 [get_ports {link_data[*] link_valid}]

# The cells' own limit on every net, which also holds the SRAM pins whose views ask for 0.04 ns
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# ACQ_CLK: NORTH EDGE AND TIME SYNC
set acq [at_mean_arrival acq_clk]
set hit_inputs [get_ports {hit* acq_stop_req}]
set_input_delay {*}$acq -max 3.5 $hit_inputs
set_input_delay {*}$acq -min 0.5 $hit_inputs
set_output_delay {*}$acq -max 3.5 [get_ports acq_stop_ack]
set_output_delay {*}$acq -min 0.0 [get_ports acq_stop_ack]
set_input_delay {*}$acq -max 5.0 [get_ports time_sync]
set_input_delay {*}$acq -min 0.0 [get_ports time_sync]

# CORE_CLK: INTERRUPT AND STATUS
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 5.0 [get_ports {irq status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {irq status[*]}]

# LINK_CLK: EAST EDGE, TIMED AT THE CLOCK PIN
set_input_delay -clock link_clk -max 16.0 [get_ports link_ready]
set_input_delay -clock link_clk -min 0.0 [get_ports link_ready]
set_output_delay -clock link_clk -max 18.0 [get_ports {link_data[*] link_valid}]
set_output_delay -clock link_clk -min 0.0 [get_ports {link_data[*] link_valid}]

# APB_CLK: SOUTH EDGE
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 22.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 25.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN PORTS
# Static in this mode. Each chain end takes 30% of the period of its chain's tree: chains 0 to 3 run
# on core_clk, 4 and 5 on acq_clk, 6 on apb_clk and 7 on link_clk.
set_input_delay {*}$core -max [period_share $core_period 30] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max [period_share $core_period 30] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$acq -max [period_share $acq_period 30] [get_ports {scan_in[4] scan_in[5]}]
set_input_delay {*}$acq -min 0.0 [get_ports {scan_in[4] scan_in[5]}]
set_output_delay {*}$acq -max [period_share $acq_period 30] [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$acq -min 0.0 [get_ports {scan_out[4] scan_out[5]}]
set_input_delay {*}$apb -max [period_share $apb_period 30] [get_ports scan_in[6]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[6]]
set_output_delay {*}$apb -max [period_share $apb_period 30] [get_ports scan_out[6]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[6]]
set link [at_mean_arrival link_clk]
set_input_delay {*}$link -max [period_share $link_period 30] [get_ports scan_in[7]]
set_input_delay {*}$link -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$link -max [period_share $link_period 30] [get_ports scan_out[7]]
set_output_delay {*}$link -min 0.0 [get_ports scan_out[7]]

# CHIP RESET
# rst_n is asynchronous and reaches only the reset synchronizers, each bounded by its clock's period
set acq_reset_sync [get_pins {u_clk_rst.u_acq_chip_rst.*_q*/RESET_B u_clk_rst.u_acq_rst.*_q*/RESET_B}]
set core_reset_sync [get_pins {u_clk_rst.u_core_chip_rst.*_q*/RESET_B u_clk_rst.u_core_rst.*_q*/RESET_B}]
set link_reset_sync [get_pins {u_clk_rst.u_link_chip_rst.*_q*/RESET_B u_clk_rst.u_link_rst.*_q*/RESET_B}]
set apb_reset_sync [get_pins {u_clk_rst.u_apb_rst.*_q*/RESET_B}]
# Asynchronous input into the acq_clk reset synchronizers
set_max_delay $acq_period -ignore_clock_latency -from [get_ports rst_n] -to $acq_reset_sync
# Asynchronous input into the core_clk reset synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# Asynchronous input into the link_clk reset synchronizers
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_n] -to $link_reset_sync
# Asynchronous input into the apb_clk reset synchronizer
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_n] -to $apb_reset_sync
# No hold relation with any clock, since the synchronizers release the reset
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS INTO ACQ_CLK
# A Gray pointer is bounded by the shorter of its two periods, so that no two of its updates are in
# flight at once and the synchronizer never samples bits of both
set acq_sync [get_pins {u_clk_rst.u_sync_acq_reset.meta_q*/D u_rec_fifo.u_sync_rptr.meta_q*/D}]
# Domain reset request and Gray read pointer, both launched on core_clk, into two-stage synchronizers
set_max_delay [expr {min($acq_period, $core_period)}] -ignore_clock_latency -to $acq_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $acq_sync
# WINDOW is static configuration, changed only while no event is open
set_max_delay $acq_period -ignore_clock_latency -from [get_cells u_apb.cfg_window*] -to [get_clocks acq_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_cells u_apb.cfg_window*] -to [get_clocks acq_clk]
set mask_sync [get_pins u_mask_sync.meta_q*/D]
# CHANNEL_MASK bits into two-stage synchronizers, each bit alone. Half an acq_clk period keeps the
# three-edge bound of the interface with room for the difference of the two trees' insertion.
set_max_delay [period_share $acq_period 50] -ignore_clock_latency -to $mask_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $mask_sync

# CROSSINGS INTO CORE_CLK
set core_sync [get_pins {u_clk_rst.u_sync_core_reset.meta_q*/D u_clk_rst.u_sync_creq.meta_q*/D
    u_out_fifo.u_sync_rptr.meta_q*/D u_tables.u_sync_resets.meta_q*/D}]
# Domain reset and APB requests, the output FIFO's Gray read pointer (launched on link_clk) and the
# other domains' resets into two-stage synchronizers. One core period is also the shorter of the
# Gray pointer's two periods.
set_max_delay $core_period -ignore_clock_latency -to $core_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $core_sync
set rec_write_sync [get_pins u_rec_fifo.u_sync_wptr.meta_q*/D]
# Gray write pointer of the record FIFO, launched on acq_clk, into a two-stage synchronizer
set_max_delay [expr {min($acq_period, $core_period)}] -ignore_clock_latency -to $rec_write_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $rec_write_sync
# Record FIFO entries, read only behind the synchronized write pointer. An entry is written with the
# pointer that covers it and is read at the earliest two core_clk periods after that pointer reaches
# the synchronizer, so one period leaves half of that latency in hand.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_rec_fifo.entries*] -to [get_clocks core_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_cells u_rec_fifo.entries*] -to [get_clocks core_clk]
set apb_request [get_cells {u_apb.creq_write* u_apb.creq_addr* u_apb.creq_wdata*}]
# APB request words, held until the synchronized request toggle takes them
set_max_delay $core_period -ignore_clock_latency -from $apb_request -to [get_clocks core_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from $apb_request -to [get_clocks core_clk]
set fit_config [get_cells {u_apb.cfg_level* u_apb.cfg_shape* u_apb.cfg_fit_lead*}]
# LEVEL, SHAPE_SELECT and FIT_LEAD are static configuration, changed only while every lane is idle
set_max_delay $core_period -ignore_clock_latency -from $fit_config -to [get_clocks core_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from $fit_config -to [get_clocks core_clk]
set stop_sync [get_pins u_tables.u_sync_stopped.meta_q*/D]
# The stop controller's stopped (acq_clk) into the stop interrupt's two-stage synchronizer on the
# ungated core branch. One core period keeps irq within 5 core_clk cycles of stopped rising.
set_max_delay $core_period -ignore_clock_latency -to $stop_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $stop_sync

# CROSSINGS INTO LINK_CLK
set link_sync [get_pins u_clk_rst.u_sync_link_reset.meta_q*/D]
# Domain reset request into a two-stage synchronizer
set_max_delay $link_period -ignore_clock_latency -to $link_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $link_sync
set out_write_sync [get_pins u_out_fifo.u_sync_wptr.meta_q*/D]
# Gray write pointer of the output FIFO, launched on core_clk, into a two-stage synchronizer
set_max_delay [expr {min($core_period, $link_period)}] -ignore_clock_latency -to $out_write_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $out_write_sync
# Output FIFO entries, read only behind the synchronized write pointer, at the earliest two
# link_clk periods after that pointer reaches the synchronizer
set_max_delay $link_period -ignore_clock_latency -from [get_cells u_out_fifo.entries*] -to [get_clocks link_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_cells u_out_fifo.entries*] -to [get_clocks link_clk]

# CROSSINGS INTO APB_CLK
set apb_sync [get_pins {u_apb.u_sync_resets.meta_q*/D u_apb.u_sync_acq_status.meta_q*/D u_apb.u_sync_cack.meta_q*/D}]
# Domain resets, acquisition status and the core's answer toggle into two-stage synchronizers
set_max_delay $apb_period -ignore_clock_latency -to $apb_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $apb_sync
set core_answer [get_cells {u_tables.cack_rdata* u_tables.cack_err*}]
# Answer words of the core, held until the synchronized answer toggle takes them
set_max_delay $apb_period -ignore_clock_latency -from $core_answer -to [get_clocks apb_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from $core_answer -to [get_clocks apb_clk]
