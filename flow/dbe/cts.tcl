# Clock trees of clk and ring_in_clk

# The clk port sits on the west edge below bank2. Repeaters carry the clock to a hub on the centre channel's
# axis in the middle of the lane area, which feeds one buffer per band (the lower, middle and upper thirds of
# the lane area) on that axis. Each band buffer feeds, for the west and the east half of its band, a
# tap for the registers, a tap for the clock gates and an early tap for the SRAM clock pins. Below every tap,
# and below every clock gate, the loads are split by halving their bounding box into groups of at most eight,
# with a buffer at the centre of each group, in as few levels as the fanout limit allows. A clock gate whose
# registers spread over more than one region is fed from the band buffer, or from the trunk ahead of the hub
# when they reach into another band, so that its longer fanout starts earlier. clock_balance.tcl then pads
# the early branches once the tree stands.

global fanout_limit trunk_cell leaf_cell gate_cell local_span wide_span centre_x lower_middle upper_middle
global feeds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_cell sg13g2_buf_16
set leaf_cell sg13g2_buf_8
set gate_cell sg13g2_slgcp_1
set fanout_limit 8
set repeater_spacing [expr {1000 * $dbu}]
set ring_spacing [expr {400 * $dbu}]
set local_span [expr {80 * $dbu}]
set wide_span [expr {400 * $dbu}]
set wire_budget [expr {2500 * $dbu}]

proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 940 "No macro matches $pattern"
  }
  return $boxes
}

proc pin_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Half perimeter of the pins' bounding box
proc span {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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

# Buffer at (x, y) on parent_net, driving a new clock net named after it with '_out'. A net may not share
# its instance's name, since the Verilog netlist cannot hold both.
proc add_buffer {name cell parent_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent_net
  [$inst findITerm X] connect $net
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc move_inst {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
}

proc tree_cell {inst} {
  global gate_cell
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || $master eq $gate_cell}]
}

# Splits pins into count groups of equal size by halving the longer side of their bounding box
proc split_groups {iterms count} {
  if {$count <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [pin_xy $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set first_count [expr {$count / 2}]
  set split [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
    [split_groups [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# Splits pins in two at the widest gap along the longer side of their bounding box
proc split_at_gap {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $iterms {list [lindex [pin_xy $iterm] $axis] $iterm}]]
  set widest 0
  set split 1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set split $index
    }
  }
  set pins [lmap pair $sorted {lindex $pair 1}]
  return [list [lrange $pins 0 [expr {$split - 1}]] [lrange $pins $split end]]
}

# Loads below net in the fewest levels that the fanout limit allows, every load at the same depth
proc fan_out {net iterms name} {
  global fanout_limit trunk_cell leaf_cell local_span
  set count [llength $iterms]
  if {$count <= $fanout_limit} {
    move_loads $iterms $net
    return
  }
  set capacity $fanout_limit
  while {$capacity * $fanout_limit < $count} {
    set capacity [expr {$capacity * $fanout_limit}]
  }
  set groups [split_groups $iterms [expr {int(ceil(double($count) / $capacity))}]]

  # Equal halving can leave a few distant registers in a leaf group, whose buffer then drives a long star
  # past the clock slew limit (207 ps at typical in r11). Such a group is split at its widest gap into two
  # buffers of the same level, the widest groups first, while the net stays within the fanout limit.
  set spread {}
  foreach group $groups {
    if {[llength $group] <= $fanout_limit && [llength $group] > 1 && [span $group] > 2 * $local_span} {
      lappend spread [list [span $group] $group]
    }
  }
  set room [expr {$fanout_limit - [llength $groups]}]
  set split {}
  foreach pair [lsort -real -decreasing -index 0 $spread] {
    if {[llength $split] < $room} {
      lappend split [lindex $pair 1]
    } else {
      utl::info FLW 946 "Spread group of [llength [lindex $pair 1]] loads below $name kept whole, at fanout $fanout_limit"
    }
  }

  set index 0
  foreach group $groups {
    set parts [list $group]
    if {$group in $split} {
      set parts [split_at_gap $group]
    }
    foreach part $parts {
      lassign [centroid $part] x y
      set cell $trunk_cell
      if {[llength $part] <= $fanout_limit && [span $part] <= $local_span} {
        set cell $leaf_cell
      }
      fan_out [add_buffer ${name}_$index $cell $net $x $y] $part ${name}_$index
      incr index
    }
  }
}

# The placer puts a clock gate next to its enable logic, which can be far from the registers that it clocks.
# It is moved to the centre of those registers, so that the long wire is driven by the trunk instead of by the
# weak gate.
proc centre_gate {gate} {
  global local_span
  set loads [clock_loads [[$gate findITerm GCLK] getNet]]
  lassign [centroid $loads] x y
  lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > $local_span / 2} {
    move_inst $gate $x $y
  }
}

# The gate cell is too weak for the clock slew limit even with a few registers, so every gated net gets a
# driver right at the gate's output.
proc gated_fanout {gate} {
  global fanout_limit trunk_cell leaf_cell local_span
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [clock_loads $gated_net]
  set cell $trunk_cell
  if {[llength $loads] <= $fanout_limit && [span [concat $loads [$gate findITerm GCLK]]] <= $local_span} {
    set cell $leaf_cell
  }
  lassign [pin_xy [$gate findITerm GCLK]] x y
  set name [string map {/u_cell /clock} [$gate getName]]
  fan_out [add_buffer ${name}_driver $cell $gated_net $x $y] $loads $name
}

# Tap buffer at the centre of the loads, with their fanout below it. Loads that fit beside the parent's own
# go on the parent's net, one level earlier.
proc tap {parent_net iterms name {direct 0}} {
  global trunk_cell fanout_limit
  if {[llength $iterms] == 0} {
    return
  }
  if {$direct && [llength [clock_loads $parent_net]] + [llength $iterms] <= $fanout_limit} {
    move_loads $iterms $parent_net
    return
  }
  lassign [centroid $iterms] x y
  fan_out [add_buffer $name $trunk_cell $parent_net $x $y] $iterms $name
}

# Floorplan landmarks
# The lane area lies between the south bank row and the north strip. Its lower, middle and upper thirds are
# the south, lane and north bands of the tree.
set south_row [concat [macro_boxes u_bank0?u_macro] [macro_boxes u_bank1?u_macro]]
set north_strip [concat [macro_boxes u_integ?u_macro] [macro_boxes u_calib?u_macro]]
set lane_bottom [tcl::mathfunc::max {*}[lmap box $south_row {$box yMax}]]
set lane_top [tcl::mathfunc::min {*}[lmap box $north_strip {$box yMin}]]
set lower_middle [expr {$lane_bottom + ($lane_top - $lane_bottom) / 3}]
set upper_middle [expr {$lane_bottom + 2 * ($lane_top - $lane_bottom) / 3}]
set lane_y [expr {($lane_bottom + $lane_top) / 2}]
set centre_x [expr {([tcl::mathfunc::min {*}[lmap box $south_row {$box xMax}]] + \
  [tcl::mathfunc::max {*}[lmap box $south_row {$box xMin}]]) / 2}]

proc band_of {iterm} {
  global lower_middle upper_middle
  set y [lindex [pin_xy $iterm] 1]
  if {$y < $lower_middle} {
    return south
  } elseif {$y < $upper_middle} {
    return lane
  }
  return north
}

proc side_of {iterm} {
  global centre_x
  return [expr {[lindex [pin_xy $iterm] 0] < $centre_x ? "west" : "east"}]
}

# Sinks of a clock by the level that feeds them: SRAM pins, registers and local clock gates by region
# (band and side), clock gates with spread registers by band, or at the hub when they span bands
proc sort_sinks {sinks} {
  global gate_cell wide_span feeds
  set feeds {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend feeds [list [band_of $iterm] [side_of $iterm] sram] $iterm
    } elseif {[[$inst getMaster] getName] ne $gate_cell} {
      dict lappend feeds [list [band_of $iterm] [side_of $iterm] registers] $iterm
    } else {
      centre_gate $inst
      set loads [clock_loads [[$inst findITerm GCLK] getNet]]
      if {[span $loads] <= $wide_span} {
        dict lappend feeds [list [band_of $iterm] [side_of $iterm] gates] $iterm
      } elseif {[llength [lsort -unique [lmap load $loads {band_of $load}]]] == 1} {
        dict lappend feeds [list [band_of $iterm] wide gates] $iterm
      } else {
        dict lappend feeds [list hub wide gates] $iterm
      }
    }
  }
  return $feeds
}

proc feed {key} {
  global feeds
  if {[dict exists $feeds $key]} {
    return [dict get $feeds $key]
  }
  return {}
}

# Sinks of every feed whose key has value at position
proc collect {position value} {
  global feeds
  set found {}
  dict for {key iterms} $feeds {
    if {[lindex $key $position] eq $value} {
      lappend found {*}$iterms
    }
  }
  return $found
}

# Compute clock
set clk_net [[$block findBTerm clk] getNet]
sort_sinks [clock_loads $clk_net]
set gates [collect 2 gates]

# Root and repeaters from the port to the hub
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max([$port_box xMax], [$core xMin])}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_net [add_buffer clk_root $trunk_cell $clk_net $port_x $port_y]
set distance [expr {$centre_x - $port_x}]
set repeaters [expr {int(ceil(double($distance + abs($lane_y - $port_y)) / $repeater_spacing)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$port_x + $index * $distance / ($repeaters + 1)}]
  set y [expr {$port_y + $index * ($lane_y - $port_y) / ($repeaters + 1)}]
  set trunk_net [add_buffer clk_trunk_$index $trunk_cell $trunk_net $x $y]
}
set hub_parent $trunk_net
set hub_net [add_buffer clk_hub $trunk_cell $trunk_net $centre_x $lane_y]

# Bands and their halves
foreach band {south lane north} {
  set band_sinks [collect 0 $band]
  if {[llength $band_sinks] == 0} {
    utl::error FLW 942 "No clock sinks in the $band band"
  }
  set band_net [add_buffer clk_$band $trunk_cell $hub_net $centre_x [lindex [centroid $band_sinks] 1]]
  foreach side {west east} {
    foreach kind {registers gates sram} {
      tap $band_net [feed [list $band $side $kind]] clk_${band}_${side}_$kind
    }
  }
  tap $band_net [feed [list $band wide gates]] clk_${band}_gates 1
}
tap $hub_parent [feed {hub wide gates}] clk_hub_gates 1
foreach gate $gates {
  gated_fanout [$gate getInst]
}
utl::info FLW 941 "Clock clk: [llength [concat {*}[dict values $feeds]]] sinks, [llength $gates] clock gates,\
  [llength [feed {hub wide gates}]] of them fed at the hub"

# Ring clock
# A root buffer next to the port drives the registers, the gate and the forwarding buffer of ring_out_clk.
set ring_net [[$block findBTerm ring_in_clk] getNet]
set forward [[[[$block findBTerm ring_out_clk] getNet] getFirstOutput] getInst]
set ring_sinks {}
foreach iterm [clock_loads $ring_net] {
  if {[$iterm getInst] ne $forward} {
    lappend ring_sinks $iterm
  }
}
set ring_box [[lindex [[$block findBTerm ring_in_clk] getBPins] 0] getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]
set ring_y [expr {max([$ring_box yMax], [$core yMin])}]
set ring_root [add_buffer ring_clk_root $trunk_cell $ring_net $ring_x $ring_y]
sort_sinks $ring_sinks
set ring_registers [collect 2 registers]
set ring_gates [collect 2 gates]
if {[llength [collect 2 sram]] > 0} {
  utl::error FLW 945 "SRAM clock pins on ring_in_clk"
}
tap $ring_root $ring_registers ring_clk_registers
tap $ring_root $ring_gates ring_clk_gates
foreach gate $ring_gates {
  gated_fanout [$gate getInst]
}

# The forwarding buffer sits at the north edge, across the whole core from the port. It gets repeaters from
# the ring's root on the centre channel's axis, so that the forwarded clock keeps its edge and the port
# drives the root alone.
set forward_pin [$forward findITerm A]
lassign [pin_xy $forward_pin] forward_x forward_y
set hops [expr {int(ceil(double(abs($forward_x - $ring_x) + abs($forward_y - $ring_y)) / $ring_spacing))}]
set parent $ring_root
for {set hop 1} {$hop < $hops} {incr hop} {
  set x [expr {$ring_x + $hop * ($forward_x - $ring_x) / $hops}]
  set y [expr {$ring_y + $hop * ($forward_y - $ring_y) / $hops}]
  set parent [add_buffer ring_clk_forward_$hop $trunk_cell $parent $x $y]
}
move_loads [list $forward_pin] $parent
utl::info FLW 943 "Clock ring_in_clk: [llength $ring_registers] registers, [llength $ring_gates] clock gates"

# Repeaters on long connections
# Every load of a clock net built here that lies more than repeater_spacing from its driver gets a chain of
# repeaters of its own. A net of the upper levels whose loads together lie more than wire_budget away also
# gets one repeater halfway to each of its farthest loads until it is within the budget, because a buf_16
# with that much wire slows the clock edge past the slew limit.
proc nets_below {net} {
  set found [list $net]
  foreach iterm [clock_loads $net] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend found {*}[nets_below [$output getNet]]
      }
    }
  }
  return $found
}

# The ring's wires run along the crowded centre channel, where the router takes them round at up to twice
# their length, so its repeaters are closer.
set ring_nets [nets_below $ring_net]
set long_loads 0
set built [list [[ord::get_db] findMaster $trunk_cell] [[ord::get_db] findMaster $leaf_cell]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0} {
    continue
  }
  set spacing $repeater_spacing
  if {$net in $ring_nets} {
    set spacing $ring_spacing
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $built [[$driver getInst] getMaster]] < 0} {
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y
  set reach {}
  foreach iterm [clock_loads $net] {
    lassign [pin_xy $iterm] x y
    lappend reach [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set total 0.0
  foreach item $reach {
    set total [expr {$total + [lindex $item 0]}]
  }
  foreach item [lsort -real -decreasing -index 0 $reach] {
    lassign $item distance iterm x y
    set hops [expr {int(ceil(double($distance) / $spacing))}]
    if {$hops < 2 && $total > $wire_budget && $distance > $local_span && [tree_cell [$iterm getInst]]} {
      set hops 2
    }
    if {$hops < 2} {
      continue
    }
    set total [expr {$total - $distance + $distance / $hops}]
    incr long_loads
    set parent $net
    for {set hop 1} {$hop < $hops} {incr hop} {
      set parent [add_buffer [$net getName]_repeater_${long_loads}_$hop $trunk_cell $parent \
        [expr {$driver_x + $hop * ($x - $driver_x) / $hops}] \
        [expr {$driver_y + $hop * ($y - $driver_y) / $hops}]]
    }
    move_loads [list $iterm] $parent
  }
}
utl::info FLW 944 "Repeaters in front of $long_loads distant clock loads"

global_connect

# The trees are complete, so the tree builder gets only the two root nets. Each carries a single load, which
# it leaves alone. Its own trees below the taps came out deeper and with 0.35 to 0.8 ns of spread.
set ::env(CTS_ARGS) [list -clk_nets "clk ring_in_clk" -sink_clustering_enable \
  -sink_clustering_size $fanout_limit -distance_between_buffers 100]
