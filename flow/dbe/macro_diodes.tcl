# Antenna diodes at the SRAM pins
# The kit's antenna rule sums the metal up to a gate over every layer, and an SRAM input brings up to 41% of
# the limit in its own wire (the partial metal area over the gate area in the macro's LEF). check_antennas
# leaves that wire out. A diode that the router joins on Metal2 in front of the pin ends the sum at the pin
# layer, so every SRAM input gets one, and so does every other input on a signal net that reaches an SRAM pin,
# since a reroute moves the worst net around. Tied inputs are left out: their tie cell stands in front of the
# pin (tie_cells.tcl), and its diffusion protects the gate as a diode does. On a clock net only the SRAM's
# clock pin gets one.
# Only missing diodes are added, so every stage that changes the nets at the SRAMs can call it again.

proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach macro_pin [$macro getITerms] {
      set net [$macro_pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      if {[$net getSigType] eq "CLOCK"} {
        dict set pins [$macro getName]/[[$macro_pin getMTerm] getName] $macro_pin
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} continue
        if {[$master isBlock] && $iterm ne $macro_pin} continue
        dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
  return [dict values $pins]
}

# Where a pin's diode goes: in front of an SRAM's pin edge, past the keep-out, or on the cell itself
proc macro_diode_site {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMin] [$box yMin]]
  }
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x - [$diode getWidth] / 2}]
  switch [$inst getOrient] {
    R0 { set y [expr {[$box yMin] - $row_height - [$diode getHeight]}] }
    MX { set y [expr {[$box yMax] + $row_height}] }
    R90 { set x [expr {[$box xMax] + $row_height}] }
    R270 { set x [expr {[$box xMin] - $row_height - [$diode getWidth]}] }
    default {
      utl::error FLW 980 "[$inst getName] has orientation [$inst getOrient], which the SRAM diodes do not\
        expect"
    }
  }
  return [list $x $y]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Distance from a pin to the nearest diode on its net, in um, or -1 where the net has none
proc diode_distance {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_point $iterm] x y
  set nearest -1
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [pin_point $other] diode_x diode_y
    set distance [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($units)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# A diode counts as beside its pin within this Manhattan distance, in um
set ::macro_diode_reach 25.0

# Free sites: for each row's y, its pieces as {x0 x1 site_width} and the spans that cells and hard blockages
# take, merged and sorted. With fixed_only, the cells that the legalization may move (PLACED) leave their sites
# free.
proc diode_free_sites {{fixed_only 0}} {
  set block [ord::get_db_block]
  set pieces {}
  set orients {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    dict set orients [$box yMin] [$row getOrient]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {$fixed_only && [$inst getPlacementStatus] eq "PLACED"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set base [tcl::mathfunc::min {*}[dict keys $pieces]]
  foreach box $boxes {
    set first [expr {int(ceil(double([$box yMin] - $row_height + 1 - $base) / $row_height))}]
    for {set y [expr {$base + max($first, 0) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $pieces $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $pieces $orients $row_height [diode_merge_spans $taken]]
}

proc diode_merge_spans {taken} {
  set merged {}
  dict for {y spans} $taken {
    set out {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $out] > 0 && $x0 <= [lindex $out end 1]} {
        lset out end 1 [expr {max([lindex $out end 1], $x1)}]
      } else {
        lappend out [list $x0 $x1]
      }
    }
    dict set merged $y $out
  }
  return $merged
}

# The free site nearest to a target, in the rows within reach of it: {distance x y}, or {} where none
proc diode_nearest_site {sites target_x target_y pin_x pin_y width reach} {
  lassign $sites pieces orients row_height taken
  set pin_box [[[[ord::get_db] findMaster sg13g2_antennanp] findMTerm A] getBBox]
  set offset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set offset_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  dict for {y row_pieces} $pieces {
    if {abs($y - $target_y) > $reach} continue
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach piece $row_pieces {
      lassign $piece piece_x0 piece_x1 site_width
      # Gaps of this piece between the taken spans
      set gap_start $piece_x0
      foreach span [concat $spans [list [list $piece_x1 $piece_x1]]] {
        lassign $span x0 x1
        if {$x1 <= $piece_x0} continue
        set gap_end [expr {min($x0, $piece_x1)}]
        set low [expr {$piece_x0 + int(ceil(double($gap_start - $piece_x0) / $site_width)) * $site_width}]
        set high [expr {$piece_x0 + int(floor(double($gap_end - $width - $piece_x0) / $site_width)) * $site_width}]
        if {$low <= $high} {
          set x [expr {$piece_x0 + int(round(double($target_x - $piece_x0) / $site_width)) * $site_width}]
          set x [expr {min(max($x, $low), $high)}]
          set diode_y [expr {[dict get $orients $y] eq "MX" ? $row_height - $offset_y : $offset_y}]
          set distance [expr {abs($x + $offset_x - $pin_x) + abs($y + $diode_y - $pin_y)}]
          if {[llength $best] == 0 || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
        set gap_start [expr {max($gap_start, $x1)}]
        if {$gap_start >= $piece_x1} break
      }
    }
  }
  return $best
}

# Diodes beside the given input pins, for those with none within reach
# Diodes go into free sites, nearest to their pins, and stay there (FIRM), so that the legalization of other
# cells does not push them away. A pin whose nearest free site is no nearer than the diode it has gets none.
# With displace, a pin whose rows are full within reach takes the nearest site that only movable cells hold,
# and the detailed placement that follows moves them aside. The capture and launch flops fill the rows in
# front of some SRAM pin edges, so that 7 of 731 pins of r22's global-route database had no free site within
# reach. Returns the number of diodes and how many of them displace cells.
proc diodes_beside {iterms {displace 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set reach [expr {round($::macro_diode_reach * $units)}]
  set sites {}
  set inserted 0
  set displacing 0
  set index 0
  foreach iterm $iterms {
    set distance [diode_distance $iterm]
    if {$distance >= 0 && $distance <= $::macro_diode_reach} continue
    if {[llength $sites] == 0} {
      set sites [diode_free_sites]
      set fixed_sites [diode_free_sites 1]
    }
    lassign [macro_diode_site $iterm] target_x target_y
    lassign [pin_point $iterm] pin_x pin_y
    set site [diode_nearest_site $sites $target_x $target_y $pin_x $pin_y $width [expr {2 * $reach}]]
    if {$displace && ([llength $site] == 0 || [lindex $site 0] > $reach)} {
      set site [diode_nearest_site $fixed_sites $target_x $target_y $pin_x $pin_y $width $reach]
      incr displacing [expr {[llength $site] > 0}]
    }
    if {[llength $site] == 0} continue
    lassign $site site_distance x y
    if {$distance >= 0 && $site_distance / double($units) >= $distance} continue
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setOrient [dict get [lindex $sites 1] $y]
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    foreach slot {sites fixed_sites} {
      set taken [lindex [set $slot] 3]
      dict lappend taken $y [list $x [expr {$x + $width}]]
      dict set taken $y [dict get [diode_merge_spans [dict create $y [dict get $taken $y]]] $y]
      lset $slot 3 $taken
    }
    incr inserted
  }
  global_connect
  return [list $inserted $displacing]
}

proc macro_diodes {{displace 0}} {
  lassign [diodes_beside [macro_diode_pins] $displace] inserted displacing
  utl::info FLW 981 "$inserted diodes inserted at the SRAM pins and the gates on their nets, $displacing of them\
    on sites that movable cells give up"
  return $inserted
}

# Every protected pin with its diode within reach, after legalization
proc check_macro_diodes {} {
  set pins [macro_diode_pins]
  set far 0
  set worst 0.0
  foreach iterm $pins {
    set distance [diode_distance $iterm]
    if {$distance < 0 || $distance > $::macro_diode_reach} {
      incr far
      utl::warn FLW 982 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no diode within\
        $::macro_diode_reach um (nearest [format %.1f $distance] um)"
    } elseif {$distance > $worst} {
      set worst $distance
    }
  }
  utl::info FLW 983 "[llength $pins] pins at the SRAMs, $far without a diode beside them, farthest diode\
    [format %.1f $worst] um"
  return $far
}
