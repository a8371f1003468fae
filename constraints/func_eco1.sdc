# CROSSINGS INTO ACQ_CLK
set mask_sync [get_pins u_mask_sync.meta_q*/D]
# CHANNEL_MASK bits into two-stage synchronizers, each bit alone. Half an acq_clk period keeps the
# three-edge bound of the interface with room for the difference of the two trees' insertion.
set_max_delay 5.0 -ignore_clock_latency -to $mask_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $mask_sync
