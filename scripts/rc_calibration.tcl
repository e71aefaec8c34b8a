# Wire RC of the routed dbe block, estimate against extraction
# Run from the flow directory after sourcing the run's vars.sh. The per-net table goes to
# RC_CALIBRATION_DIR (default build/rc_calibration) and the summary to the log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out_dir [file normalize [expr {[info exists ::env(RC_CALIBRATION_DIR)] ?
  $::env(RC_CALIBRATION_DIR) : "[file dirname [info script]]/../build/rc_calibration"}]]
file mkdir $out_dir
set spef_file $::env(RESULTS_DIR)/6_final.spef
if { ![file readable $spef_file] } {
  error "rc_calibration: $spef_file is missing"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
sta::set_cmd_scene $scene
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bins {0 50 200 500 1e9}
set bin_names {"<50" "50-200" "200-500" ">500"}

# Routed length per layer and via count
# The router stores every segment as a path of its own, so the length is the sum of point steps.
proc routed_lengths { net } {
  global dbu
  set length [dict create]
  set vias 0
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return [list $length 0]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while { 1 } {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 { set last {} }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if { $last ne {} } {
          set step [expr { abs([lindex $point 0] - [lindex $last 0])
                         + abs([lindex $point 1] - [lindex $last 1]) }]
          dict incr length [[$decoder getLayer] getName] $step
        }
        set last $point
      }
      6 - 7 { incr vias }
      12 { break }
    }
  }
  dict for {layer value} $length {
    dict set length $layer [expr { double($value) / $dbu }]
  }
  return [list $length $vias]
}

proc bin_of { hpwl } {
  global bins
  for { set i 0 } { $i < 4 } { incr i } {
    if { $hpwl < [lindex $bins [expr { $i + 1 }]] } {
      return $i
    }
  }
  return 3
}

# Net table
set nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  set name [$net getName]
  set box [$net getTermBBox]
  set hpwl [expr { double([$box dx] + [$box dy]) / $dbu }]
  lassign [routed_lengths $net] length vias
  set routed 0.0
  dict for {layer value} $length { set routed [expr { $routed + $value }] }
  lappend nets $name
  set info($name) [list $type [sta::find_net $name] $hpwl [bin_of $hpwl] $routed $length $vias]
}
puts "rc_calibration: [llength $nets] nets"

proc net_driver { sta_net } {
  foreach pin [sta::net_driver_pins $sta_net] {
    return $pin
  }
  return ""
}

# Wire cap, network resistance and worst Elmore delay
# Elmore delays exist only once delay calculation has reduced the net, so they are read after timing.
proc record { key } {
  global nets info scene cap res elmore
  with_output_to_variable timing_log { report_worst_slack -max }
  foreach name $nets {
    lassign $info($name) type sta_net hpwl bin
    set cap($key,$name) [sta::Net_wire_capacitance $sta_net $scene max]
    set res($key,$name) [rsz::sum_parasitic_network_resist $sta_net]
    if { $hpwl < 200 } {
      continue
    }
    set driver [net_driver $sta_net]
    if { $driver eq "" } {
      continue
    }
    set worst 0.0
    foreach load [sta::net_load_pins $sta_net] {
      if { ![catch { sta::find_elmore $driver $load rise max } value] && $value ne ""
           && $value > $worst } {
        set worst $value
      }
    }
    set elmore($key,$name) $worst
  }
}

proc worst_paths { key } {
  global slacks
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5 \
              -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path_end $ends {
    lappend rows [list [get_property $path_end slack] \
                    [get_full_name [get_property $path_end endpoint]]]
  }
  set slacks($key) [lrange [lsort -real -index 0 $rows] 0 4]
  puts "rc_calibration: worst setup slack, $key"
  foreach row $slacks($key) {
    puts [format "  %8.3f ns  %s" [lindex $row 0] [lindex $row 1]]
  }
}

# Placement estimate
estimate_parasitics -placement
record place
worst_paths place
set signal_cap [est::wire_signal_capacitance $scene]
set signal_res [est::wire_signal_resistance $scene]
set clock_cap [est::wire_clk_capacitance $scene]
set clock_res [est::wire_clk_resistance $scene]

# Global route estimate
# The guides in the database are those of global routing, so nets changed later miss pins and are
# dropped from this comparison.
with_output_to_variable grt_log { estimate_parasitics -global_routing }
set grt_incomplete [dict create]
foreach {match net_name} [regexp -all -inline {EST-0026\][^\n]* in net (\S+)\.\n} $grt_log] {
  dict set grt_incomplete $net_name 1
}
puts "rc_calibration: [dict size $grt_incomplete] nets without complete global routes"
record groute
worst_paths groute

# Extraction
read_spef $spef_file
record spef
worst_paths spef

# Bins
proc median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    return 0
  }
  return [lindex $values [expr { $count / 2 }]]
}

proc ratio_table { title estimate {sig_type SIGNAL} } {
  global nets info cap res elmore bin_names grt_incomplete
  puts "rc_calibration: $title (extracted over estimate, $sig_type nets)"
  puts [format "  %-8s %6s %10s %10s %7s %7s %7s %7s" bin nets "C est pF" "C ext pF" \
          "C sum" "C med" "L r/st" "Elmore"]
  for { set bin 0 } { $bin < 4 } { incr bin } {
    set count 0
    set cap_estimate 0.0
    set cap_extracted 0.0
    set routed 0.0
    set ratios {}
    set elmore_ratios {}
    foreach name $nets {
      lassign $info($name) type sta_net hpwl net_bin routed_length
      if { $net_bin != $bin || $type ne $sig_type } {
        continue
      }
      if { $estimate eq "groute" && [dict exists $grt_incomplete $name] } {
        continue
      }
      set estimated $cap($estimate,$name)
      if { $estimated <= 0 } {
        continue
      }
      incr count
      set cap_estimate [expr { $cap_estimate + $estimated }]
      set cap_extracted [expr { $cap_extracted + $cap(spef,$name) }]
      set routed [expr { $routed + $routed_length }]
      lappend ratios [expr { $cap(spef,$name) / $estimated }]
      if { [info exists elmore($estimate,$name)] && $elmore($estimate,$name) > 0 } {
        lappend elmore_ratios [expr { $elmore(spef,$name) / $elmore($estimate,$name) }]
      }
    }
    if { $count == 0 } {
      puts [format "  %-8s %6d" [lindex $bin_names $bin] 0]
      continue
    }
    # Steiner length of the placement estimate, from its wire cap per micron
    set steiner [expr { $cap_estimate / $::signal_cap / 1e-6 }]
    if { $sig_type eq "CLOCK" } {
      set steiner [expr { $cap_estimate / $::clock_cap / 1e-6 }]
    }
    set elmore_text [expr { [llength $elmore_ratios] ? [format %7.2f [median $elmore_ratios]] : "      -" }]
    puts [format "  %-8s %6d %10.3f %10.3f %7.3f %7.3f %7.3f %s" [lindex $bin_names $bin] $count \
            [expr { $cap_estimate * 1e12 }] [expr { $cap_extracted * 1e12 }] \
            [expr { $cap_extracted / $cap_estimate }] [median $ratios] \
            [expr { $estimate eq "place" ? $routed / $steiner : 0 }] $elmore_text]
  }
}

ratio_table "placement estimate" place
ratio_table "placement estimate" place CLOCK
ratio_table "global route estimate" groute
ratio_table "global route estimate" groute CLOCK

# Per-layer fit of the extraction
# Least squares over every routed net, with one column per layer and one for vias.
proc solve { matrix vector } {
  set size [llength $vector]
  for { set i 0 } { $i < $size } { incr i } {
    lappend matrix_rows [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for { set col 0 } { $col < $size } { incr col } {
    set pivot $col
    for { set row $col } { $row < $size } { incr row } {
      if { abs([lindex $matrix_rows $row $col]) > abs([lindex $matrix_rows $pivot $col]) } {
        set pivot $row
      }
    }
    set swap [lindex $matrix_rows $col]
    lset matrix_rows $col [lindex $matrix_rows $pivot]
    lset matrix_rows $pivot $swap
    set lead [lindex $matrix_rows $col $col]
    for { set row 0 } { $row < $size } { incr row } {
      if { $row == $col } {
        continue
      }
      set factor [expr { [lindex $matrix_rows $row $col] / $lead }]
      for { set k $col } { $k <= $size } { incr k } {
        lset matrix_rows $row $k [expr { [lindex $matrix_rows $row $k]
                                         - $factor * [lindex $matrix_rows $col $k] }]
      }
    }
  }
  set result {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend result [expr { [lindex $matrix_rows $i $size] / [lindex $matrix_rows $i $i] }]
  }
  return $result
}

proc layer_fit { quantity } {
  global nets info layers cap res
  set columns [concat $layers vias]
  set size [llength $columns]
  set normal [lrepeat $size [lrepeat $size 0.0]]
  set right [lrepeat $size 0.0]
  foreach name $nets {
    lassign $info($name) type sta_net hpwl bin routed length vias
    if { $routed <= 0 } {
      continue
    }
    set row {}
    foreach layer $layers {
      lappend row [expr { [dict exists $length $layer] ? [dict get $length $layer] : 0.0 }]
    }
    lappend row [expr { double($vias) }]
    set target [expr { $quantity eq "cap" ? $cap(spef,$name) * 1e15 : $res(spef,$name) }]
    for { set i 0 } { $i < $size } { incr i } {
      lset right $i [expr { [lindex $right $i] + [lindex $row $i] * $target }]
      for { set j 0 } { $j < $size } { incr j } {
        lset normal $i $j [expr { [lindex $normal $i $j] + [lindex $row $i] * [lindex $row $j] }]
      }
    }
  }
  # A layer that carries no wire would make the system singular
  for { set i 0 } { $i < $size } { incr i } {
    if { [lindex $normal $i $i] == 0 } {
      lset normal $i $i 1.0
    }
  }
  return [solve $normal $right]
}

set cap_fit [layer_fit cap]
set res_fit [layer_fit res]
puts "rc_calibration: per-layer fit of extraction (C fF/um, R ohm/um, per via fF and ohm)"
foreach column [concat $layers vias] c $cap_fit r $res_fit {
  set total 0.0
  foreach name $nets {
    set length [lindex $info($name) 5]
    if { $column ne "vias" && [dict exists $length $column] } {
      set total [expr { $total + [dict get $length $column] }]
    }
  }
  set layer [[ord::get_db_tech] findLayer $column]
  set flow_c "-"
  set flow_r "-"
  if { $layer ne "NULL" } {
    catch { set flow_c [format %.4f [expr { [est::layer_capacitance $layer $::scene] * 1e9 }]] }
    catch { set flow_r [format %.3f [expr { [est::layer_resistance $layer $::scene] * 1e-6 }]] }
  }
  puts [format "  %-7s C %.4f (flow %s)  R %.3f (flow %s)  routed %.0f um" $column $c $flow_c \
          $r $flow_r $total]
}
puts [format "rc_calibration: flow wire RC signal %.4f fF/um %.3f ohm/um, clock %.4f fF/um %.3f ohm/um" \
        [expr { $signal_cap * 1e9 }] [expr { $signal_res * 1e-6 }] \
        [expr { $clock_cap * 1e9 }] [expr { $clock_res * 1e-6 }]]

# Extracted per micron of routed wire, and routed length per micron of Steiner tree
foreach sig_type {SIGNAL CLOCK} {
  set cap_total 0.0
  set res_total 0.0
  set routed_total 0.0
  set estimate_total 0.0
  foreach name $nets {
    lassign $info($name) type sta_net hpwl bin routed
    if { $type ne $sig_type || $hpwl < 200 || $cap(place,$name) <= 0 } {
      continue
    }
    set cap_total [expr { $cap_total + $cap(spef,$name) }]
    set res_total [expr { $res_total + $res(spef,$name) }]
    set routed_total [expr { $routed_total + $routed }]
    set estimate_total [expr { $estimate_total + $cap(place,$name) }]
  }
  set per_um [expr { $sig_type eq "SIGNAL" ? $signal_cap : $clock_cap }]
  puts [format "rc_calibration: %s nets over 200 um: %.4f fF/um, %.3f ohm/um routed, detour %.3f" \
          $sig_type [expr { $cap_total / $routed_total * 1e15 }] [expr { $res_total / $routed_total }] \
          [expr { $routed_total / ($estimate_total / $per_um * 1e6) }]]
}

# Scaled placement RC
# Candidate values come from the environment so that the same session can check them against the SPEF.
if { [info exists ::env(RC_TRIAL)] } {
  set trial $::env(RC_TRIAL)
  set_wire_rc -signal -resistance [lindex $trial 0] -capacitance [lindex $trial 1]
  set_wire_rc -clock -resistance [lindex $trial 2] -capacitance [lindex $trial 3]
  estimate_parasitics -placement
  record trial
  worst_paths trial
  ratio_table "trial placement estimate $trial" trial
  ratio_table "trial placement estimate $trial" trial CLOCK
}

# Per-net table
set table [open $out_dir/rc_nets.csv w]
puts $table "net,type,hpwl_um,routed_um,vias,c_place_ff,c_groute_ff,c_spef_ff,r_spef_ohm,elmore_place_ps,elmore_spef_ps"
foreach name $nets {
  lassign $info($name) type sta_net hpwl bin routed length vias
  set elmore_place [expr { [info exists elmore(place,$name)] ? $elmore(place,$name) * 1e12 : "" }]
  set elmore_spef [expr { [info exists elmore(spef,$name)] ? $elmore(spef,$name) * 1e12 : "" }]
  puts $table [join [list $name $type [format %.2f $hpwl] [format %.2f $routed] $vias \
                       [format %.3f [expr { $cap(place,$name) * 1e15 }]] \
                       [format %.3f [expr { $cap(groute,$name) * 1e15 }]] \
                       [format %.3f [expr { $cap(spef,$name) * 1e15 }]] \
                       [format %.1f $res(spef,$name)] $elmore_place $elmore_spef] ,]
}
close $table
puts "rc_calibration: wrote $out_dir/rc_nets.csv"
