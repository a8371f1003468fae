# CROSSINGS INTO CORE_CLK
# The stop controller's stopped into the first stage of the stop interrupt's synchronizer (spare
# flip-flop of group 44). One core period keeps irq within 5 core_clk cycles of stopped rising.
set stop_sync [get_pins spare_44_dfr_0/D]
set_max_delay 12.5 -ignore_clock_latency -to $stop_sync
# No hold relation between unrelated clocks
set_false_path -hold -to $stop_sync
