# Balance of the clk feed at the two blocks' clk pins

define_corners slow typ fast
foreach corner {slow typ fast} files {SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($files) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC_FILE)
source /opt/signoff/sdc.tcl

# The blocks meet hold across the abutment with a minimum budget of 0 on both sides, so any difference
# between their clk arrivals comes straight off that hold margin. We allow 10 ps.
set limit 0.010
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
if {[llength $blocks] != 2} {
  puts "FAIL clk balance: expected two blocks, found [llength $blocks]"
  exit 1
}

# Timing of the whole pair, which also runs the search that the arrivals come from
report_worst_slack -max
report_worst_slack -min

set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
puts $report [format "%-8s %12s %12s %12s" corner [lindex $blocks 0]/clk [lindex $blocks 1]/clk difference]
set worst 0.0
foreach corner {slow typ fast} {
  set arrivals {}
  foreach name $blocks {
    set pin [get_pins $name/clk]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk $corner]} {
      puts "FAIL clk balance: no clk arrival at $name/clk at the $corner corner"
      exit 1
    }
    lappend arrivals [sta::time_sta_ui [dict get $found clk $corner]]
  }
  set difference [expr {abs([lindex $arrivals 0] - [lindex $arrivals 1])}]
  set worst [expr {max($worst, $difference)}]
  puts $report [format "%-8s %12.4f %12.4f %12.4f" $corner {*}$arrivals $difference]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_balance.rpt]

if {$worst > $limit} {
  puts [format "FAIL clk balance: the clk pins differ by %.4f ns, over %.4f ns" $worst $limit]
  exit 1
}
puts [format "PASS clk balance: the clk pins differ by at most %.4f ns (limit %.4f ns)" $worst $limit]
