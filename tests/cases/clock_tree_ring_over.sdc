# Ring clock over the insertion and skew limits, for the clock-tree check to fail on
# Read after the mode's own SDC with DBE_CLOCK_EXTRA_SDC set to this file. The source latency puts every
# ring_in_clk sink 1 ns later, past 2.7 ns, and the load on one branch of the ring's register tap slows that
# branch by more than the 0.6 ns skew limit. clk keeps its own figures.
set_clock_latency -source 1.0 [get_clocks ring_in_clk]
set_load 3.0 [get_nets ring_clk_registers_0_out]
