# Leaves of at most 4 sinks, and gated and free arrivals within 10 ps, which this tree does not meet
dict set gate_limits sinks 4
dict set clock_limits core_clk balance 0.010
