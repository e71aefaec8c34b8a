# Foyaite-DBE block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clock periods by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142

[[timing.clock]]
name = ["ring_in_clk", "ring_out_clk"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# ADC bus
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

# Readout chain and footprint strobe, split with the abutted neighbour
[[timing.port]]
name = ["ro_in_*", "fp_in"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["ro_out_*", "fp_out"]
modes = ["func"]
output_ns = [0.0, 3.6]

# Control ring, against its clock at the pin
[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 18.0]
against = "pin"

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_sample_rate_msps"
min = 140.0

# Outline, fixed at RTL freeze: 3:2 and 53% starting utilization give a die of 2114.88 x 1409.94 um
[[goal]]
figure = "die_area_um2"
min = 2981800.0
max = 2981900.0
