# Foyaite-DBE constraints, functional mode

# The flow reads this file with the test pins free. Sign-off names its mode in SIGNOFF_MODE.
set signoff_mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set signoff_mode $::env(SIGNOFF_MODE)
}

# Clocks
set compute_period 7.142
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name ring_in_clk -period 40.0 [get_ports ring_in_clk]

# The ring clock is forwarded to the next instance, and ring_out_* are timed against it at the pin.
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
# The flow leaves scan_en and test_mode free, so that it also repairs hold on the shift paths.
if {$signoff_mode ne ""} {
  # Functional mode holds scan_en low, so every flop takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is static low in functional mode and selects the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # test_mode is static in every mode, where sign-off holds it by case analysis, so the flow does not time
  # it. Its only loads are the reset selectors, whose other inputs keep the reset pins constrained.
  set_false_path -from [get_ports test_mode]
  # scan_en changes only between shift and capture, at the shift period. Its loads in the ring domain would
  # otherwise fall under the crossing bound below, which holds for functional data only.
  set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks ring_in_clk]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_in_clk]

# ADC bus
set adc_ports [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$clk_edge -max 3.6 $adc_ports
set_input_delay {*}$clk_edge -min 0.0 $adc_ports

# Readout chain and footprint strobe
set chain_inputs [get_ports {ro_in_data[*] ro_in_valid fp_in}]
set_input_delay {*}$clk_edge -max 3.6 $chain_inputs
set_input_delay {*}$clk_edge -min 0.0 $chain_inputs

set chain_outputs [get_ports {ro_out_data[*] ro_out_valid fp_out}]
set_output_delay {*}$clk_edge -max 3.6 $chain_outputs
set_output_delay {*}$clk_edge -min 0.0 $chain_outputs

# Control ring, source-synchronous, against its clock at the pin
set ring_inputs [get_ports {ring_in_data ring_in_frame}]
set_input_delay -clock ring_in_clk -max 18.0 $ring_inputs
set_input_delay -clock ring_in_clk -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_output_delay -clock ring_out_clk -max 18.0 $ring_outputs
set_output_delay -clock ring_out_clk -min 0.0 $ring_outputs

# The forwarded clock is an endpoint too. It gets the ring's budget against its source, which its insertion
# delay meets by far.
set_output_delay -clock ring_in_clk -max 18.0 [get_ports ring_out_clk]
set_output_delay -clock ring_in_clk -min 0.0 [get_ports ring_out_clk]

# Scan ports
# The scan ports carry data only in shift mode, whose constraints give their budgets. The flow times the
# shift paths in this mode too, so there they get the chained ports' budget. Chain 15 holds the ring domain
# and chains 0 to 14 the compute domain.
if {$signoff_mode eq ""} {
  set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set_input_delay {*}$clk_edge -max 3.6 $scan_clk_inputs
  set_input_delay {*}$clk_edge -min 0.0 $scan_clk_inputs
  set_input_delay {*}$ring_edge -max 3.6 [get_ports {scan_in[15]}]
  set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[15]}]

  set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set_output_delay {*}$clk_edge -max 3.6 $scan_clk_outputs
  set_output_delay {*}$clk_edge -min 0.0 $scan_clk_outputs
  set_output_delay {*}$ring_edge -max 3.6 [get_ports {scan_out[15]}]
  set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[15]}]

  set_input_delay {*}$clk_edge 0.0 [get_ports {scan_en test_mode}]
} else {
  # The specification gives the scan ports no functional budget. Their paths are still bounded, to one
  # compute clock period, like the asynchronous resets.
  set_max_delay $compute_period -from [get_ports {scan_in[*]}]
  # Each scan_out is the chain's end ANDed with scan_en, so it is held low here and has no path.
}

# Asynchronous resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_in_clk 0.0 [get_ports ring_rst_n]

# Both resets assert asynchronously and are released through two-flop synchronizers, or drive the registers
# directly in test mode. We bound each path to one compute clock period and drop the removal check, which a
# synchronized release does not need.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $compute_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_in_clk
# The clocks are asynchronous. Control bits cross through two-flop synchronizers and the ring word is held
# stable under a four-phase handshake, so we bound every crossing to one compute clock period and drop the
# hold check, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_in_clk] $compute_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_in_clk] -to [get_clocks clk] $compute_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_in_clk]
set_false_path -hold -from [get_clocks ring_in_clk] -to [get_clocks clk]
