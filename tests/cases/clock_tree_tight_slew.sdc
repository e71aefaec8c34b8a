# Clock-path slew limits below the built trees, for the clock-tree check to fail on
# Read after the mode's own SDC with DBE_CLOCK_EXTRA_SDC set to this file, so the check must find pins of
# clk and ring_in_clk over 0.10 ns at every corner and exit non-zero.
set_max_transition -clock_path 0.10 [get_clocks clk]
set_max_transition -clock_path 0.10 [get_clocks {ring_in_clk ring_out_clk}]
