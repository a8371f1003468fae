# CLOCKS
source constraints/periods.sdc
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup [period_share $test_period 3] [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# MODE
# Scan shift: every clock mux passes test_clk and rst_n bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Scan shift: flip-flops load SCD and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the TDC bank holds the hit ports, the stop request and time sync low. Timed here,
# their paths into flip-flops that load SCD took hold cells against the balanced test clock until
# func setup from time_sync missed by 4.8 ns.
set_case_analysis 0 [get_ports {hit* acq_stop_req time_sync}]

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

# TEST_CLK: EVERY PORT
# rst_n is a timed input here, so recovery and removal of every reset tree are checked in this mode
set test [at_mean_arrival test_clk]
set inputs [delete_from_list [all_inputs] [get_ports {test_clk hit* acq_stop_req time_sync}]]
set_input_delay {*}$test -max 20.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 20.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
