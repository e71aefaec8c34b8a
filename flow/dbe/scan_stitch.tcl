# Scan chains, stitched by location after global placement
# Chains 0 to 14 take the compute domain in bands of equal length from south to north, and chain 15 takes
# the ring domain, so that no chain mixes clocks and needs a lockup latch. Each chain runs east along the
# lower half of its band and back west along the upper half, between its ports on the west edge.
set block [ord::get_db_block]

proc stitch_net {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set name [$iterm_or_bterm getName]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {/ _ . _ \[ _ \] _} $name]"]
    $iterm_or_bterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "No scan port $name"
  }
  return [stitch_net $bterm]
}

# Net behind the buffer that the placement step put on an input port, or the port's own net
proc buffered_port_net {name} {
  set net [port_net $name]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Cell beside a port on the west edge, driving a new net
proc port_cell {name master inputs port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  return $net
}

# The first stage of a synchronizer samples another domain or a constant. No chain may end on one, since
# its output must reach nothing but the second stage outside shift.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[dict exists $domain_of [$driver getName]]} {
      return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flops by clock domain
set domain_of {}
set members {clk {} ring_in_clk {}}
foreach clock {clk ring_in_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain_of [$inst getName]]} {
      utl::error FLW 931 "[$inst getName] is clocked by more than one domain"
    }
    dict set domain_of [$inst getName] $clock
    dict lappend members $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 932 "Scan flop [$inst getName] has no clock"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: east along the lower half of a band, west along the upper half
proc serpentine {insts} {
  set by_y [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -integer -index 1 [lmap item [lrange $by_y 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex $item 1] }]]
  set west [lsort -integer -decreasing -index 1 [lmap item [lrange $by_y $half end] { list [lindex $item 0] [lindex $item 1] }]]
  return [lmap item [concat $east $west] { lindex $item 0 }]
}

set chains {}
set compute [lsort -integer -index 1 [lmap inst [dict get $members clk] { list $inst {*}[centre $inst] }]]
set compute_chains 15
set count [llength $compute]
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  set first [expr {$chain * $count / $compute_chains}]
  set last [expr {($chain + 1) * $count / $compute_chains - 1}]
  lappend chains [serpentine [lmap item [lrange $compute $first $last] { lindex $item 0 }]]
}
lappend chains [serpentine [dict get $members ring_in_clk]]

# Stitch
set enable [buffered_port_net scan_en]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {[llength $order] == 0} {
    utl::error FLW 933 "Scan chain $chain is empty"
  }

  # Move a synchronizer's first stage off the end of the chain
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end] $domain_of]} {
    incr end -1
  }
  if {$end != [llength $order] - 1} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }

  # Each scan_in port drives a buffer, so that the port sees one known load and the chain's first flop a
  # strong driver.
  set previous [port_cell scan_in_buffer_$chain sg13g2_buf_2 [list A [port_net "scan_in\[$chain\]"]] \
    "scan_in\[$chain\]"]
  foreach inst $order {
    foreach {pin net} [list SCE $enable SCD $previous] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set previous [stitch_net [$inst findITerm Q]]
  }

  # The RTL ties scan_out low, and the chain's last flop may have no reset. The port therefore takes the
  # chain's end through an AND with scan_en, so that it stays low outside shift as in the RTL, and then a
  # buffer. The port was tied low until the chain was stitched.
  set gated [port_cell scan_out_gate_$chain sg13g2_and2_2 [list A $previous B $enable] "scan_out\[$chain\]"]
  set driven [port_cell scan_out_buffer_$chain sg13g2_buf_2 [list A $gated] "scan_out\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  $output connect $driven
  lappend lengths [llength $order]
}

# Tie cells and nets that the stitching left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 934 "Stitched [llength $chains] scan chains of [join $lengths {, }] flops"
