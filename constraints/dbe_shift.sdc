# Foyaite-DBE constraints, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_in_clk -period 40.0 [get_ports ring_in_clk]

# The ring clock is forwarded to the next instance, and ring_out_* are timed against it.
create_generated_clock -name ring_out_clk -source [get_ports ring_in_clk] -divide_by 1 [get_ports ring_out_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock tree slew
# The SRAM clock pins are characterized up to 0.38 ns of slew at the fast corner, and each 0.1 ns more at the
# slow corner raises an SRAM address hold by about 0.09 ns, so the compute tree is held to 0.35 ns. The ring
# clocks reach flops only, at 40 ns.
set_max_transition -clock_path 0.35 [get_clocks clk]
set_max_transition -clock_path 0.50 [get_clocks {ring_in_clk ring_out_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Shift mode holds scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is static high in shift mode and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every port has 18 ns against the mean arrival of its clock.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_in_clk]
set ring_out_edge [at_mean_arrival ring_out_clk]

# Compute clock ports
set clk_inputs [get_ports {adc_data[*] adc_valid ro_in_data[*] ro_in_valid fp_in scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_edge -max 18.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs

set clk_outputs [get_ports {ro_out_data[*] ro_out_valid fp_out scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_edge -max 18.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# Ring clock ports, with chain 15 in the ring domain
set ring_inputs [get_ports {ring_in_data ring_in_frame scan_in[15]}]
set_input_delay {*}$ring_edge -max 18.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs

set_output_delay {*}$ring_edge -max 18.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[15]}]

set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring_out_edge -max 18.0 $ring_outputs
set_output_delay {*}$ring_out_edge -min 0.0 $ring_outputs

# The forwarded clock is an endpoint too, timed against its source.
set_output_delay {*}$ring_edge -max 18.0 [get_ports ring_out_clk]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_clk]

# Asynchronous resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_in_clk 0.0 [get_ports ring_rst_n]

# Both resets assert asynchronously. In test mode they drive the registers directly, past the synchronizers.
# We bound each path to one functional compute clock period and drop the removal check, as in functional
# mode.
set functional_period 7.142
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $functional_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_in_clk
# The clocks stay asynchronous in shift mode. Chains never mix the domains, so only paths into the macros and
# clock gates can cross. We bound them as in functional mode and drop their hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_in_clk] $functional_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_in_clk] -to [get_clocks clk] $functional_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_in_clk]
set_false_path -hold -from [get_clocks ring_in_clk] -to [get_clocks clk]
