# Clock branch balancing after the tree is built

# Every register clock pin aims at the latest register arrival of its clock, and every SRAM clock pin at
# sram_lead ahead of it, because the SRAM inputs need a long hold time. A node of the tree (buffer or clock
# gate) gets pad buffers in front of it for the delay that every sink below it can take, less what its
# parents already took, so that no sink is pushed past its aim. Arrivals are the latest of the loaded
# corners, with parasitics estimated from placement. Two more rounds, each after legalizing the pads, catch
# the error of the pad delay estimate and the moves of the legalizer, and take pads out again in front of a
# branch that went past its aim.

global pad_cell gate_cell pad_count early margin ease
set pad_cell sg13g2_buf_4
set gate_cell sg13g2_slgcp_1
set pad_delay 0.16
# A pad goes in only once a branch is early by 0.7 of a pad, so the SRAM pins land up to 0.12 ns before
# their aim, which adds to this lead.
set sram_lead 0.15
set minimum_pad 0.05

# A pad also slows the edge into the cell after it, so the first rounds count each pad for more than its own
# delay and leave the rest to the last.
set caution {1.3 1.15 1.0}
set pad_count 0

proc tree_cell {inst} {
  global gate_cell
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || $master eq $gate_cell}]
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

# Least and largest margin to the aim below each input pin of a tree cell, from the sinks up. A negative
# margin is a sink past the aim.
proc margin_below {net} {
  global early margin ease
  set least ""
  set most ""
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
      lassign [margin_below $below] low high
    } elseif {[info exists early($iterm)]} {
      set low $early($iterm)
      set high $low
    } else {
      continue
    }
    if {$low eq ""} {
      continue
    }
    set margin($iterm) $low
    set ease($iterm) $high
    if {$least eq "" || $low < $least} {
      set least $low
    }
    if {$most eq "" || $high > $most} {
      set most $high
    }
  }
  return [list $least $most]
}

# Pads in front of each node for its margin less what its parents already took. A node whose sinks are all
# past the aim loses pads that an earlier round put in front of it.
proc place_pads {net taken pad_delay minimum_pad} {
  global margin ease
  set changed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![info exists margin($iterm)]} {
      continue
    }

    # Pads of earlier rounds are passed through to the node behind them.
    while {[is_pad [$iterm getInst]]} {
      set iterm [lindex [clock_loads [output_net [$iterm getInst]]] 0]
    }
    set inst [$iterm getInst]
    set extra [expr {$margin($iterm) - $taken}]
    set excess [expr {$taken - $ease($iterm)}]
    # A pad goes in once the branch is early by 0.7 of a pad, since one that overshoots is only taken out
    # a round later.
    set count 0
    if {$extra >= $minimum_pad && ([tree_cell $inst] || [[$inst getMaster] isBlock])} {
      set count [expr {int(floor($extra / $pad_delay + 0.3))}]
    } elseif {$excess >= $minimum_pad} {
      set count [expr {-[remove_pads $iterm [expr {int(floor($excess / $pad_delay + 0.5))}]]}]
    }
    if {[tree_cell $inst]} {
      set below [expr {$taken + $count * $pad_delay}]
      incr changed [place_pads [output_net $inst] $below $pad_delay $minimum_pad]
    }
    if {$count > 0} {
      add_pads $iterm $count
    }
    incr changed [expr {abs($count)}]
  }
  return $changed
}

proc is_pad {inst} {
  global pad_cell
  return [expr {[[$inst getMaster] getName] eq $pad_cell && [string match clock_pad_* [$inst getName]]}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Removes up to count pads right in front of iterm and returns how many it removed
proc remove_pads {iterm count} {
  global pad_cell
  set removed 0
  while {$removed < $count} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set pad [$driver getInst]
    if {![is_pad $pad]} {
      break
    }
    set parent [[$pad findITerm A] getNet]
    set own [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $own
    $iterm connect $parent
    incr removed
  }
  return $removed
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
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set parent [$iterm getNet]
    $iterm disconnect
    [$pad findITerm A] connect $parent
    [$pad findITerm X] connect $net
    $iterm connect $net
  }
}

# The tree's own cells stay where they are while the pads are legalized around them.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [tree_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
}

foreach port {clk ring_in_clk} {
  set root [[$block findBTerm $port] getNet]
  for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
      detailed_placement
    }
    estimate_parasitics -placement
    set sinks [sinks_below $root]

    # The aim stays at the first round's latest arrival, so that a branch that a pad pushed too far does not
    # drag the others after it.
    if {$round == 1} {
      set latest 0.0
      foreach sink $sinks {
        lassign $sink iterm time
        if {![[[$iterm getInst] getMaster] isBlock] && $time > $latest} {
          set latest $time
        }
      }
    }
    array unset early
    array unset margin
    array unset ease
    foreach sink $sinks {
      lassign $sink iterm time
      set aim [expr {[[[$iterm getInst] getMaster] isBlock] ? $latest - $sram_lead : $latest}]
      set early($iterm) [expr {$aim - $time}]
    }
    margin_below $root
    set before $pad_count
    set added [place_pads $root 0.0 [expr {$pad_delay * [lindex $caution [expr {$round - 1}]]}] $minimum_pad]
    set over [expr {max(0.0, [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] - $latest)}]
    utl::info FLW 950 "Clock balance of $port, round $round: aim [format %.3f $latest] ns, latest sink\
      [format %.3f $over] ns past it, $added pads placed or removed"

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

foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
set pads [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_pad_*]]
utl::info FLW 951 "Clock balance: $pads pad buffers of $pad_cell, [format %.3f $pad_delay] ns each"
