# ECO on the routed database: the last setup and hold misses
#
# Run through the flow's 'run' target after the route stage. It reads 5_route.odb and extracts it. When
# either corner misses timing, or an electrical or antenna violation or an input within 3% of its antenna
# limit is left, it repairs in place, routes the changed nets again and extracts again, for at most three
# rounds. It always writes 6_1_fill.odb and 6_1_fill.sdc, which the final stage takes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(DBE_FLOW_DIR)/routing_layers.tcl
source $::env(DBE_FLOW_DIR)/global_route.tcl
source $::env(DBE_FLOW_DIR)/repair_cells.tcl
source $::env(DBE_FLOW_DIR)/macro_diodes.tcl

# Parasitics of a written database, from a session of its own
proc extract {stem} {
  exec env DBE_EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(DBE_FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc misses {{hold_margin 0.0}} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 960 [format "Setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $setup \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  return [expr {$setup < 0.0 || $hold < $hold_margin}]
}

# Net and placement snapshot, to find what the repair touched
# A net's wiring counts too. On the release run of commit 4955842 the third round's hold repair changed no
# pin and no cell, yet left scan_in_buffer_3_out without its wires, and the ECO ended with that net open.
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
    dict set state net:[$net getName] [list [lsort $pins] [expr {[$net getWire] ne "NULL"}]]
  }
  return $state
}

# Signal nets with two or more pins and no wires
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Detailed routing of whatever has no wires
# On r14b the router sat at about 600 markers from its 5th to its 10th round, at up to 6 minutes a round,
# while the route stage of the same layout was down to 3 by its 5th. The rounds are capped at 24, so that a
# stall ends within the session, and the markers are written every 5 rounds, so that a stall can be read
# while it runs.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 24 -drc_report_iter_step 5 \
    -verbose 1
}

# Legalization that moves only what the repair added or resized
# On r15 a legalization of every cell moved 406 cells, up to 35.5 um: the tie cells in front of u_bank0
# and the lane-0 cells around the 38 resized ones, in the crowded corner of lane 0 beside that SRAM. 804 of
# the 1,038 router markers after the 2nd round lay in that corner, against the supply straps and the SRAM's
# pins. Every cell that the repair left as it was is held in place here, so that the new and resized cells
# move into the free sites near them, and is released again afterwards.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key inst:[$inst getName]
    if {[dict exists $before $key] && [lindex [dict get $before $key] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  utl::info FLW 965 "[llength $held] cells held in place for the legalization"
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "legalization of the changed cells failed: $message"
  }
}

# Resized cells keep their new size only where the free sites beside them hold it
# On r15 the cells resized in the lane-0 corner, whose rows are 90 to 100% full, had to move by up to 87.5 um
# to fit, and setup went from -1.136 to -2.462 ns through the longer wires. A resized cell that would
# overlap a neighbour or leave its row goes back to its size before the repair.
proc keep_sizes_that_fit {before} {
  set block [ord::get_db_block]
  set row_end [[$block getCoreArea] xMax]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set kept 0
  set returned 0
  foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    if {![dict exists $before $key]} continue
    set old [lindex [dict get $before $key] 0]
    if {$old eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= $row_end}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {$other ne $inst && $left < [$box xMax] && $right > [$box xMin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr returned
    }
  }
  utl::info FLW 966 "Resized cells: $kept kept, $returned returned to their size for lack of room"
}

# Nets whose pins changed, or whose cells moved, since the snapshot
proc changed_nets {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {key value} [snapshot] {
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
  return [lsort -unique $changed]
}

# Pins over a limit of the electrical checks (max_capacitance, max_slew) on the parasitics loaded now
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -no_line_splits
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] == 0 && [sta::${check}_violation_count] > 0} {
    error "$check violations counted but none read from the report"
  }
  return [lsort -unique $pins]
}

# Drivers left over their capacitance limit
# On r16d and r16f two flop outputs stayed over the 300 fF limit after repair_design (330.6 fF at
# u_config/decim_m1[6]), although the repair had counted both. Each driver still over gets a buffer at its
# pin that takes over the whole net, so the driver sees only the buffer's input.
proc overloaded_drivers {} {
  return [limit_violators max_capacitance]
}

proc split_overloaded_nets {} {
  set split 0
  foreach name [overloaded_drivers] {
    if {[catch {get_nets -of_objects [get_pins $name]} net] || [llength $net] != 1} {
      utl::warn FLW 970 "$name is over its capacitance limit and is no pin of one net"
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
      utl::warn FLW 968 "[get_full_name $net] is over its capacitance limit and may not be changed"
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name eco_load_split
    incr split
  }
  utl::info FLW 969 "$split nets over their capacitance limit split at the driver"
}

# Inputs left over their slew limit
# On r24 the ECO ended with u_bank3/u_macro/B_ADDR[5] at 0.655 ns against the SRAM's 0.595 ns, at the end of
# 400 um of wire from its sg13g2_buf_4. repair_design plans on Steiner estimates, which read the pin as met,
# and a stronger driver does not shorten the wire. Each input still over gets a buffer in front of it, in
# front of an SRAM's pin edge as its diode does.
proc buffer_slow_inputs {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach name [limit_violators max_slew] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} continue
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
      utl::warn FLW 990 "$name is over its slew limit and its net may not be changed"
      continue
    }
    lassign [macro_diode_site $iterm] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name eco_slew
    incr buffered
  }
  utl::info FLW 991 "$buffered inputs over their slew limit buffered in front of them"
}

# Violating nets and their violating pins in a check_antennas report
proc antenna_violations {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set violating {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "$report: a violation outside a net and pin"
      }
      dict set violating $net $pin 1
    }
  }
  return $violating
}

# Diodes on every violating net, port nets included
# The repair steps keep every port net untouchable (repair_cells.tcl), and repair_antennas stops with ODB-0373
# when it would put a diode on such a net. A diode is no delay cell, so the port nets are opened for it alone.
# The nets listed in the report are remembered as having had their diodes.
set ::diode_nets {}
proc diodes {report} {
  foreach name [dict keys [antenna_violations $report]] {
    dict set ::diode_nets $name 1
  }
  set port_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      lappend port_nets [$net getName]
      unset_dont_touch [get_nets [$net getName]]
    }
  }
  set inserted [repair_antennas]
  foreach name $port_nets {
    set_dont_touch [get_nets $name]
  }
  return $inserted
}

# Inputs near their antenna limit
# check_antennas leaves out the Metal1 of a standard cell's input pin, which the kit's rule counts: among
# the cells that the design uses, up to 4.3 of the limit of 200 (sg13g2_a22oi_1 A1, the Metal1 of the pin in
# the cell's LEF over its gate area). r22's final GDS broke the rule at 201.0 to 202.3 on 11 scan data
# inputs that check_antennas read at 198.5 to 199.9. An input whose cumulative ratio comes within 3% of its
# limit therefore counts as a miss and gets a diode beside it (macro_diodes.tcl). repair_antennas with
# -ratio_margin 3 or 10 found no violation on r22's final database, so it does not serve.
set ::antenna_margin 3.0
proc antenna_near_pins {report} {
  check_antennas -verbose -report_file $report
  set file [open $report]
  set near {}
  set pin ""
  set ratio ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set ratio ""
    } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
    } elseif {$ratio ne "" && [regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
      if {$pin eq ""} {
        error "$report: a ratio outside a pin"
      }
      if {$required > 0 && $ratio > $required * (1.0 - $::antenna_margin / 100.0)} {
        dict set near $pin $ratio
      }
      set ratio ""
    } else {
      set ratio ""
    }
  }
  close $file
  return [dict keys $near]
}

# Diodes beside the inputs near their limit, by name, since a repair may have changed the cells
proc near_diodes {names} {
  set block [ord::get_db_block]
  set iterms {}
  foreach name $names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::warn FLW 977 "$name, near its antenna limit, is no longer in the design"
      continue
    }
    lappend iterms $iterm
  }
  lassign [diodes_beside $iterms] inserted
  utl::info FLW 978 "$inserted diodes beside [llength $names] inputs within $::antenna_margin% of their antenna limit"
  return $inserted
}

# Buffers beside the drivers of nets that diodes did not mend
# On r21 the ECO's reroute left u_delay_line/g_hold[3].tag[1] with 250 um of Metal2 up to a scan input,
# joined to its driver only through Metal4. The router joined each of the five diodes beside that input
# through Metal3, so none of them counted for the Metal2 wire, and the violation outlived every pass. A
# buffer beside the driver takes over the violating inputs and the net's diodes, so the long wire hangs on
# the buffer's output, and the rest of the net keeps its timing. The changed nets lose their wires.
proc antenna_buffers {violating} {
  set block [ord::get_db_block]
  set before [snapshot]
  set buffered 0
  dict for {name pins} $violating {
    set db_net [$block findNet $name]
    set driver ""
    if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL" && ![$db_net isDoNotTouch]} {
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 974 "$name breaks the antenna rule and is no signal net with a driver that may be buffered"
      continue
    }
    # Pins are taken from the net, since get_pins escapes the report's names once more.
    set loads {}
    set found 0
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[dict exists $pins [$inst getName]/[[$iterm getMTerm] getName]]} {
        lappend loads $pin
        incr found
      } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend loads $pin
      }
    }
    if {$found != [dict size $pins]} {
      utl::error FLW 976 "$name: $found of the [dict size $pins] violating pins in the antenna report are on the net"
    }
    set box [[$driver getInst] getBBox]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $name] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_antenna
    incr buffered
  }
  legalize_changed $before
  foreach name [changed_nets $before] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 975 "$buffered nets that diodes did not mend buffered at their drivers"
  return $buffered
}

# Diodes, buffers and reroutes until no antenna violation is left
# A reroute also moves neighbouring wires. On r17 the ECO's second diode round cleared its 13 nets, and its
# reroute left a new violation on a net that no round had listed (u_ddc2/u_rounding/clamped[16], Metal4).
# So each pass gives the nets new to the list their diodes, and a buffer to those that had them. The diodes
# go in between incremental global-route calls. Without them the router refused the guides of r15 as
# congested (DRT-0352).
proc antenna_rounds {round} {
  for {set pass 1} {$pass <= 5} {incr pass} {
    set report $::env(REPORTS_DIR)/eco_antennas_${round}_${pass}.log
    set violations [check_antennas -report_file $report]
    utl::info FLW 964 "Round $round: $violations antenna violations after reroute $pass"
    set near {}
    if {$violations == 0} {
      set near [antenna_near_pins $::env(REPORTS_DIR)/eco_antennas_${round}_${pass}_near.log]
      if {[llength $near] == 0} {
        return 0
      }
    }
    set violating [antenna_violations $report]
    set repeated [dict filter $violating script {name pins} {dict exists $::diode_nets $name}]
    global_route -start_incremental
    set inserted 0
    if {[dict size $repeated] > 0} {
      incr inserted [antenna_buffers $repeated]
    }
    if {[dict size $repeated] < [dict size $violating]} {
      incr inserted [diodes $report]
    }
    if {[llength $near] > 0} {
      incr inserted [near_diodes $near]
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_antennas.rpt \
      -congestion_iterations 10 -allow_congestion
    if {!$inserted} {
      return $violations
    }
    eco_route
  }
  return [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_${round}_last.log]
}

# Rounds of the ECO
# Each round starts from an extraction of the database as it stands, since a reroute changes the parasitics
# of the nets around the ones that it routes. On r17 the first round met hold at 0.030 ns on its estimate
# and the extraction after its reroute read -0.014 ns (u_delay_line/newest_index[26] to
# u_lane_array/u_sequencer/last_used[26]). Hold counts as missed below the flow's hold margin: on r16d a hold
# slack of +0.002 ns needed no repair, and the reroute of the antenna nets alone then took it to -0.000 ns.
set stem 5_route
set changed_any 0
set last_round 4
for {set round 1} {$round <= $last_round} {incr round} {
  extract $stem
  set timing_miss [misses $::env(HOLD_SLACK_MARGIN)]
  set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0}]
  set report $::env(REPORTS_DIR)/eco_antennas_${round}_0.log
  set violations [check_antennas -report_file $report]
  utl::info FLW 963 "Round $round: $violations antenna violations on the extracted database"
  set near [antenna_near_pins $::env(REPORTS_DIR)/eco_antennas_${round}_near.log]
  utl::info FLW 979 "Round $round: [llength $near] inputs within $::antenna_margin% of their antenna limit"
  # The route stage's diodes add load, and on r16d two flop outputs ended over the 300 fF limit (330.6 fF at
  # u_config/decim_m1[6]) with timing met. The fanout count is left out, since it crashes on this database.
  set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  utl::info FLW 967 "Round $round: $electrical capacitance and slew violations on the extracted database"

  if {!$timing_miss && $violations == 0 && [llength $near] == 0 && $electrical == 0} {
    utl::info FLW 961 "Round $round: no timing, electrical or antenna violation, nothing to change"
    break
  }
  if {$round == $last_round} {
    utl::warn FLW 971 "Violations left after [expr {$last_round - 1}] rounds of the ECO"
    break
  }

  set before [snapshot]
  remove_fillers
  set changed_any 1
  global_route -start_incremental

  # Diodes on the routed wires first, so that one reroute serves them and the timing repair
  if {$violations > 0} {
    diodes $report
  }

  # Slew and capacitance first, since the long nets that miss them also carry the worst setup paths, then
  # setup, then hold with setup guarded. The electrical repair works to the Liberty limits here: with the
  # placement's margins it changed 5,327 nets of r14, whose incremental global route then ran for over 40
  # minutes. The reroute keeps the route stage's ten congestion rounds.
  # repair_design plans its buffers on Steiner trees here. On the global routes it stopped in the third
  # round of r18 (RSZ-0074, a route to 2 of a net's 3 pins), since the incremental routes that the earlier
  # rounds left no longer matched the nets that their repairs and diodes changed.
  # The buffers of repair_design are legalized before the timing repair, whose parasitics update finds pin
  # access for every changed cell. In round 2 of r23 it found none for a fanout buffer not yet legalized and
  # stopped the ECO (DRT-0073).
  if {$electrical > 0} {
    est::set_parasitics_src placement
    repair_design
    legalize_changed $before
    est::set_parasitics_src global_routing
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap
  }
  keep_sizes_that_fit $before
  if {$electrical > 0} {
    split_overloaded_nets
    buffer_slow_inputs
  }
  misses
  # Hold is repaired to 20 ps past the margin that counts a miss. In the third round of the release 1.0 ECO
  # an endpoint 5 ps under the margin on the extraction read as met on the repair's own estimate, so no
  # buffer went in and the ECO ended on FLW-0971.
  if {$timing_miss} {
    repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.020}] -setup_margin 0.0
  }
  legalize_changed $before
  # A buffer that the repair put in front of an SRAM pin takes the pin away from its diode. The new diodes
  # go into free sites of the legalized rows, as do those of the inputs near their antenna limit.
  macro_diodes
  if {[llength $near] > 0} {
    near_diodes $near
  }
  check_placement -verbose

  # Every changed net loses its wires and is routed again
  # On r17b the third round's hold repair found one endpoint 5 ps under the margin and changed nothing, and
  # a round without a change ends the ECO.
  set changed [changed_nets $before]
  if {[llength $changed] == 0} {
    utl::info FLW 972 "Round $round: the repair changed nothing, the ECO ends"
    global_route -end_incremental -allow_congestion
    break
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 962 "Round $round: [llength $changed] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    -congestion_iterations 10 -allow_congestion
  eco_route
  antenna_rounds $round

  set stem 5_4_eco_$round
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/$stem.sdc
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set near [antenna_near_pins $::env(REPORTS_DIR)/eco_antennas_near.log]
if {[llength $near] > 0} {
  utl::warn FLW 989 "[llength $near] inputs left within $::antenna_margin% of their antenna limit: [lrange $near 0 9]"
}
check_macro_diodes

set unwired [unwired_nets]
if {[llength $unwired] > 0} {
  utl::error FLW 973 "[llength $unwired] nets have no wires after the ECO: [lrange $unwired 0 9]"
}

if {$changed_any} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
