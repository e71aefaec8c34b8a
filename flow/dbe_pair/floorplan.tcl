# dbe_pair floorplan: outline, blocks and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc round_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# Blocks
# The south block is the one that takes the pair's readout input, the north block the one that drives
# its readout output.
proc block_on_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 951 "No block is connected to port $port"
}
set south [block_on_port fp_in]
set north [block_on_port fp_out]
if {$south eq $north} {
  utl::error FLW 952 "fp_in and fp_out reach the same block"
}
set master [$south getMaster]
set block_width [$master getWidth]
set block_height [$master getHeight]
if {$block_width % $site_width || $block_height % $row_height} {
  utl::error FLW 953 "[$master getName] is not a whole number of sites and rows"
}

# Outline
# A strip of rows on the west edge holds the west port buffers and the clock feed, and one on the south
# and north edges the chained port buffers. The blocks fill the rest, one on top of the other. The core
# keeps one row (and the same in whole sites) from the die's edge, so that the rails stay inside it.
set margin_y $row_height
set margin_x [round_up $row_height $site_width]
set west_strip [round_up [expr {$::env(PAIR_WEST_STRIP) * $dbu}] $site_width]
set edge_strip [round_up [expr {$::env(PAIR_EDGE_STRIP) * $dbu}] $row_height]
set die_width [expr {$west_strip + $block_width + $margin_x}]
set die_height [expr {2 * $edge_strip + 2 * $block_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] [microns [expr {$die_width - $margin_x}]] \
    [microns [expr {$die_height - $margin_y}]]]
source $::env(MAKE_TRACKS)

# Abutment
foreach inst [list $south $north] y [list $edge_strip [expr {$edge_strip + $block_height}]] {
  $inst setOrient R0
  $inst setLocation $west_strip $y
  $inst setPlacementStatus FIRM
  utl::info FLW 954 "[$inst getName] at ([microns $west_strip], [microns $y]) R0"
}

# Pins
# Each port sits on the edge that its block pin faces: a chained port at the pin's x on the south or north
# edge, any other port at the pin's y on the west edge. A port that feeds both blocks goes midway between
# their pins. Every port takes the layer and size of its block pin.
proc pin_shape {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        return [list [$layer getName] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
      }
    }
  }
  utl::error FLW 955 "Block pin [$iterm getName] has no shape"
}

set track_pitch [expr {round(0.42 * $dbu)}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 956 "Port [$bterm getName] reaches no block"
  }
  lassign [pin_shape [lindex $pins 0]] layer width height
  set inst_box [[[lindex $pins 0] getInst] getBBox]
  set box [[lindex $pins 0] getBBox]
  if {[llength $pins] == 1 && [$box yMin] == [$inst_box yMin]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$height / 2}]
  } elseif {[llength $pins] == 1 && [$box yMax] == [$inst_box yMax]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$die_height - $height / 2}]
  } else {
    set sum 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      if {[$box xMin] != [[[$iterm getInst] getBBox] xMin]} {
        utl::error FLW 957 "Block pin [$iterm getName] is on neither the west, south nor north edge"
      }
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$width / 2}]
    set y [expr {$sum / [llength $pins]}]
    while {$y in $taken} {
      set y [expr {$y + $track_pitch}]
    }
    lappend taken $y
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [microns $x] [microns $y]] \
    -pin_size [list [microns $width] [microns $height]]
}

# Nets across the abutment
# The chained pins of the two blocks touch, so these nets have no wire and must get no cell.
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    set blocks [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}]
    if {$blocks eq {1 1}} {
      $net setDoNotTouch 1
    }
  }
}
