# Cells for timing and electrical repair
# Fanout trees of sg13g2_buf_1 on long nets reached 0.3 to 0.5 pF of extracted load and over 1 ns of slew
# at the slow corner in run r11, so repair buffers start at sg13g2_buf_2.
set_dont_use sg13g2_buf_1

# Port nets
# Each signal port's net runs from the port to its port buffer only, so that a hold repair puts its delay
# cells behind the buffer. In r15 delay cells sat between ring_in_data and its buffer, where they moved the
# port's model timing 0.103 ns away from flat timing, and on ro_in_data[22], which then broke the antenna
# rule. Clock ports keep their trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] eq "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}
