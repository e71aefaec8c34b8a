# Clock branch balancing after the tree is built

# Every register clock pin aims at the latest register arrival of its clock, and every SRAM clock pin at
# sram_lead ahead of it, because the SRAM inputs need a long hold time. A node of the tree (buffer or clock
# gate) gets pad buffers in front of it for the delay that every sink below it can take, less what its
# parents already took, so that no sink is pushed past its aim. Arrivals are the latest of the loaded
# corners, with parasitics estimated from placement. Two rounds catch the error of the pad delay estimate.

global pad_cell pad_count early margin
set pad_cell sg13g2_buf_2
set pad_delay 0.16
set sram_lead 0.25
set minimum_pad 0.05
set pad_count 0

proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getBTermCount] == 0} {
        return $net
      }
    }
  }
  return NULL
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Sink pins below net, with their arrivals
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[sinks_below $below]
      }
    } else {
      set time [arrival $iterm]
      if {$time ne ""} {
        lappend sinks [list $iterm $time]
      }
    }
  }
  return $sinks
}

# Least margin to the aim below each input pin of a tree cell, from the sinks up
proc margin_below {net} {
  global early margin
  set least ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set below [output_net $inst]
      if {$below eq "NULL"} {
        continue
      }
      set value [margin_below $below]
    } elseif {[info exists early($iterm)]} {
      set value $early($iterm)
    } else {
      continue
    }
    if {$value eq ""} {
      continue
    }
    set margin($iterm) $value
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  return $least
}

# Pads in front of each node for its margin less the margin of its parent
proc place_pads {net taken pad_delay minimum_pad} {
  global margin
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![info exists margin($iterm)]} {
      continue
    }
    set inst [$iterm getInst]
    set extra [expr {$margin($iterm) - $taken}]
    set count 0
    if {$extra >= $minimum_pad && ([tree_cell $inst] || [[$inst getMaster] isBlock])} {
      set count [expr {max(1, int(floor($extra / $pad_delay)))}]
    }
    if {[tree_cell $inst]} {
      incr added [place_pads [output_net $inst] [expr {$taken + $count * $pad_delay}] $pad_delay $minimum_pad]
    }
    if {$count > 0} {
      add_pads $iterm $count
      incr added $count
    }
  }
  return $added
}

proc add_pads {iterm count} {
  global pad_cell pad_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_cell]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  for {set index 0} {$index < $count} {incr index} {
    incr pad_count
    set name clock_pad_$pad_count
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set parent [$iterm getNet]
    $iterm disconnect
    [$pad findITerm A] connect $parent
    [$pad findITerm X] connect $net
    $iterm connect $net
  }
}

set block [ord::get_db_block]
foreach port {clk ring_in_clk} {
  set root [[$block findBTerm $port] getNet]
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set sinks [sinks_below $root]
    set latest 0.0
    foreach sink $sinks {
      lassign $sink iterm time
      if {![[[$iterm getInst] getMaster] isBlock] && $time > $latest} {
        set latest $time
      }
    }
    array unset early
    array unset margin
    foreach sink $sinks {
      lassign $sink iterm time
      set aim [expr {[[[$iterm getInst] getMaster] isBlock] ? $latest - $sram_lead : $latest}]
      set early($iterm) [expr {max(0.0, $aim - $time)}]
    }
    margin_below $root
    set before $pad_count
    set added [place_pads $root 0.0 $pad_delay $minimum_pad]
    utl::info FLW 950 "Clock balance of $port, round $round: latest register arrival\
      [format %.3f $latest] ns, $added pad buffers"

    # The first round's pads set the delay estimate for the second.
    if {$round == 1 && $added > 0} {
      estimate_parasitics -placement
      set total 0.0
      for {set index [expr {$before + 1}]} {$index <= $pad_count} {incr index} {
        set pad [$block findInst clock_pad_$index]
        set total [expr {$total + [arrival [$pad findITerm X]] - [arrival [$pad findITerm A]]}]
      }
      set pad_delay [expr {$total / $added}]
    }
  }
}

global_connect
estimate_parasitics -placement
utl::info FLW 951 "Clock balance: $pad_count pad buffers of $pad_cell, [format %.3f $pad_delay] ns each"
