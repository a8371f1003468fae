# A skew bound of 10 ps, which no tree of this size meets, so the clock check must fail
dict set clock_limits core_clk skew 0.010
