# Supply bands of the upright SRAMs and the TopMetal1 strap offset that crosses them all

set ::strap_width_um 2.2
set ::strap_pitch_um 75.6

# x ranges of a pin's Metal4 shapes on an upright macro, whose master y becomes x
proc pin_bands {inst pin} {
  set bands {}
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal4"} continue
      switch [$inst getOrient] {
        R90 { lappend bands [list [expr {$x + $height - [$box yMax]}] [expr {$x + $height - [$box yMin]}]] }
        R270 { lappend bands [list [expr {$x + [$box yMin]}] [expr {$x + [$box yMax]}]] }
        default { utl::error FLW 952 "[$inst getName]: no rule for [$inst getOrient]" }
      }
    }
  }
  # A pin has shapes over the whole height and shapes over its part only. A strap is wanted across the part.
  set bands [lsort -unique $bands]
  set parts {}
  foreach band $bands {
    lassign $band low high
    set inner 1
    foreach other $bands {
      lassign $other other_low other_high
      if {$other ne $band && $other_low >= $low && $other_high <= $high} {
        set inner 0
      }
    }
    if {$inner} {
      lappend parts $band
    }
  }
  return $parts
}

proc upright_bands {block} {
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
    foreach pin {VDD! VDDARRAY! VSS!} {
      lappend bands [list [$inst getName] $pin [pin_bands $inst $pin]]
    }
  }
  if {[llength $bands] == 0} {
    utl::error FLW 953 "No supply bands found on the upright SRAMs"
  }
  return $bands
}

# Whether straps at this offset cross every part of every band. The grid centres its first strap, a VSS
# one, on the offset, the VDD straps half a pitch later, and none lies west of the offset.
proc covered {block offset bands} {
  global strap_width_um strap_pitch_um
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($strap_width_um * $dbu)}]
  set pitch [expr {round($strap_pitch_um * $dbu)}]
  set core_x [[$block getCoreArea] xMin]
  foreach band $bands {
    lassign $band name pin ranges
    foreach range $ranges {
      lassign $range low high
      set origin [expr {$core_x + $offset - $width / 2}]
      if {$pin ne "VSS!"} {
        set origin [expr {$origin + $pitch / 2}]
      }
      set first [expr {max(0, int(ceil(double($low - $origin) / $pitch)))}]
      set start [expr {$origin + $first * $pitch}]
      if {$start + $width > $high} {
        return 0
      }
    }
  }
  return 1
}

# The first offset, in whole sites, that crosses every band, or an empty string
proc strap_offset {block} {
  global strap_pitch_um
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set bands [upright_bands $block]
  for {set offset 0} {$offset < round($strap_pitch_um * $dbu)} {incr offset $site} {
    if {[covered $block $offset $bands]} {
      return $offset
    }
  }
  return ""
}
