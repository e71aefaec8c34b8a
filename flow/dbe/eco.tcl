# ECO on the routed database: the last setup and hold misses
#
# Run through the flow's 'run' target after the route stage. It reads 5_route.odb, extracts it, and when
# either corner misses timing it repairs in place and routes the changed nets again. It always writes
# 6_1_fill.odb and 6_1_fill.sdc, which the final stage takes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(DBE_FLOW_DIR)/routing_layers.tcl
source $::env(DBE_FLOW_DIR)/global_route.tcl
define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 960 [format "Setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $setup \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  return [expr {$setup < 0.0 || $hold < 0.0}]
}

# Net and placement snapshot, to find what the repair touched
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state net:[$net getName] [lsort $pins]
  }
  return $state
}

extract
if {![misses]} {
  utl::info FLW 961 "No timing miss on the routed database, nothing to change"
} else {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental

  # Hold first, with setup guarded, then setup
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap
  detailed_placement
  check_placement -verbose

  # Every net whose pins changed, or whose cells moved, loses its wires and is routed again
  set after [snapshot]
  set changed {}
  dict for {key value} $after {
    if {![dict exists $before $key] || [dict get $before $key] ne $value} {
      lassign [split $key :] kind name
      if {$kind eq "net"} {
        lappend changed $name
      } else {
        foreach iterm [[$block findInst $name] getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend changed [[$iterm getNet] getName]
          }
        }
      }
    }
  }
  set changed [lsort -unique $changed]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 962 "[llength $changed] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  extract
  misses
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
