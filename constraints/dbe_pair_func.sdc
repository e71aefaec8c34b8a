# dbe_pair constraints, functional mode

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

# The ring clock is forwarded through both blocks, and ring_out_* are timed against it at the pin.
create_generated_clock -name ring_out_clk -source [get_ports ring_in_clk] -divide_by 1 [get_ports ring_out_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
if {$signoff_mode ne ""} {
  # Functional mode holds scan_en low, so every flop takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is static low in functional mode and selects the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
} else {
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

# Port budgets count from the mean clock arrival at the registers once the feeds are built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_in_clk]

# ADC buses
set adc_ports [get_ports {adc0_data[*] adc0_valid adc1_data[*] adc1_valid}]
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

# The forwarded clock is an endpoint too. It gets the ring's budget against its source.
set_output_delay -clock ring_in_clk -max 18.0 [get_ports ring_out_clk]
set_output_delay -clock ring_in_clk -min 0.0 [get_ports ring_out_clk]

# Scan ports
# Chains 0 to 14 of each block are on clk and chain 15 on the ring clock, so the pair's chains 15 and 31
# are in the ring domain.
set ring_chains {15 31}
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend scan_clk_inputs "scan_in\[$chain\]"
    lappend scan_clk_outputs "scan_out\[$chain\]"
  }
}
set scan_ring_inputs [get_ports {scan_in[15] scan_in[31]}]
set scan_ring_outputs [get_ports {scan_out[15] scan_out[31]}]

if {$signoff_mode eq ""} {
  # The flow times the shift paths in this mode too, with the chained ports' budget.
  set_input_delay {*}$clk_edge -max 3.6 [get_ports $scan_clk_inputs]
  set_input_delay {*}$clk_edge -min 0.0 [get_ports $scan_clk_inputs]
  set_input_delay {*}$ring_edge -max 3.6 $scan_ring_inputs
  set_input_delay {*}$ring_edge -min 0.0 $scan_ring_inputs

  set_output_delay {*}$clk_edge -max 3.6 [get_ports $scan_clk_outputs]
  set_output_delay {*}$clk_edge -min 0.0 [get_ports $scan_clk_outputs]
  set_output_delay {*}$ring_edge -max 3.6 $scan_ring_outputs
  set_output_delay {*}$ring_edge -min 0.0 $scan_ring_outputs

  set_input_delay {*}$clk_edge 0.0 [get_ports {scan_en test_mode}]
} else {
  # The specification gives the scan ports no functional budget. Their paths are still bounded, to one
  # compute clock period, like the asynchronous resets.
  set_max_delay $compute_period -from [get_ports {scan_in[*]}]
  # The last flop of each chain drives its scan output in functional mode too, bounded likewise.
  set_max_delay $compute_period -to [get_ports {scan_out[*]}]
}

# Asynchronous resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_in_clk 0.0 [get_ports ring_rst_n]

# Both resets assert asynchronously and are released through two-flop synchronizers inside each block, or
# drive the registers directly in test mode. We bound each path to one compute clock period and drop the
# removal check, which a synchronized release does not need.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $compute_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
