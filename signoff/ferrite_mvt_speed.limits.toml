# Ferrite-MVT multi-threshold event digitizer, release 2.1, the 100 MHz core speed grade of the
# compact derivative of block ferrite_mvt: the limits of release 2.0 with core_clk at 10 ns and its
# setup uncertainty at 3% of that period. Everything that follows the implementation stays in
# signoff/ferrite_mvt_speed.toml.

kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling: twice the planned 38,000 cells

[[corner]]
name = "ss_100C_1v60"              # setup, recovery, hold, removal, with OCV
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"              # power and static drop
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"              # hold and removal
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0                  # static drop within 3% per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0   # each SRAM counted at 4 mW
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clocks. Setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["acq_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["core_clk"]                # the speed grade: 100 MHz in place of 80 MHz
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
[[timing.clock]]
name = ["*"]                       # scan shift: one test clock at 20 MHz
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets, functional mode.
[[timing.port]]
name = ["hit*", "acq_stop_req"]    # north, acq_clk
modes = ["func"]
input_ns = [0.5, 3.5]
[[timing.port]]
name = ["acq_stop_ack"]            # north, acq_clk
modes = ["func"]
output_ns = [0.0, 3.5]
[[timing.port]]
name = ["time_sync"]               # south, acq_clk
modes = ["func"]
input_ns = [0.0, 5.0]
[[timing.port]]
name = ["link_*"]                  # east, link_clk from the serializer: budgets at the clock pin
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]
against = "pin"
[[timing.port]]
name = ["apb_*"]                   # south, apb_clk
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 25.0]
[[timing.port]]
name = ["irq", "status*"]          # south, core_clk
modes = ["func"]
output_ns = [0.0, 5.0]
[[timing.port]]
name = ["scan_in*", "scan_out*"]   # chain ends, static in functional mode
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Port budgets, scan shift mode: every port against the test clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads, every mode. Every output has a declared load.
[[timing.port]]
name = ["acq_clk", "core_clk", "link_clk", "apb_clk", "test_clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"
[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func", "shift"]
load_ff = 1000.0                   # 1 pF into the serializer
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 100.0

# Throughput and restart figures, printed by the bench as FIGURE lines.
[[goal]]
figure = "bench_fit_cycles"        # core_clk cycles per completed fit, sustained workload: 2.17 M fits/s at 100 MHz
max = 46.0
[[goal]]
figure = "bench_max_wake_cycles"   # core_clk cycles from a record entering the record FIFO to the first gated core_clk edge
max = 4.0
[[goal]]
figure = "bench_max_ready_cycles"  # a domain's own cycles from its clock restart or reset release to accepting data
max = 8.0

# Outline of the compact derivative: a rectangle near 2:1, about 28% below release 1.4's 4.979 mm2
[[goal]]
figure = "die_area_um2"
max = 3600000.0

# Release 1.1: power on the sustained workload, 20% below release 1.0 (90.7 mW)
[[goal]]
figure = "power_mw"
max = 72.0
