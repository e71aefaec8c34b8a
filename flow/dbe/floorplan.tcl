# Foyaite-DBE floorplan: outline, macros, keep-outs and pins

source $::env(DBE_FLOW_DIR)/scan_replace.tcl

# The flow sources this hook inside a procedure, so the values that the procedures below share are global.
global core_x core_y site_width row_height pin_width pin_length die_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die was fixed at RTL freeze, from the scan netlist at the target utilization and 3:2, so that no later
# change moves it. Each margin is rounded up from 20 um to whole sites (x) and rows (y), so the core edge
# sits on the site grid.
lassign $::env(DBE_DIE_AREA) die_width_um die_height_um
set die_width [expr {round($die_width_um * $dbu)}]
set die_height [expr {round($die_height_um * $dbu)}]
set margin [expr {round($::env(DBE_DIE_MARGIN) * $dbu)}]
set margin_x [expr {int(ceil(double($margin) / $site_width)) * $site_width}]
set margin_y [expr {int(ceil(double($margin) / $row_height)) * $row_height}]
set core_width [expr {(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
if {$core_width + 2 * $margin_x != $die_width || $core_height + 2 * $margin_y != $die_height} {
  utl::error FLW 919 "The die of $die_width_um x $die_height_um um is not whole sites and rows inside its margins"
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] [microns [expr {$margin_x + $core_width}]] \
    [microns [expr {$margin_y + $core_height}]]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_top [$core yMax]
set core_right [$core xMax]
set centre_x [expr {($core_x + $core_right) / 2}]
utl::info FLW 910 "Cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2, macros\
  [format %.0f [expr {$macro_area / $dbu / $dbu}]] um2, core [microns $core_width] x [microns $core_height] um,\
  die [microns $die_width] x [microns $die_height] um, utilization\
  [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * double($core_height))}]]%"

# Macros
# Every SRAM has its pins on the bottom edge of its LEF, so R0 faces them south, MX north, R90 east and R270
# west. The SRAMs block Metal1 to Metal4, so a macro lying across the die would leave vertical wires only the
# gaps beside it. Each macro therefore stands against a core edge, or upright (R90 or R270), where horizontal
# wires cross it on Metal5.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one macro instance for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value origin pitch {direction floor}} {
  set steps [tcl::mathfunc::$direction [expr {double($value - $origin) / $pitch}]]
  return [expr {$origin + int($steps) * $pitch}]
}

# Macros beside the centre channel are snapped away from it, so that it keeps its width. Those on the east
# edge are snapped west, into the core.
proc place_on_grid {inst x y orient {direction floor}} {
  global core_x core_y site_width row_height
  set x [snap $x $core_x $site_width $direction]
  set y [snap $y $core_y $row_height]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 912 "[$inst getName] at ([microns $x], [microns $y]) $orient"
}

set integ [find_macro u_integ]
set calib [find_macro u_calib]
set banks [list [find_macro u_bank0] [find_macro u_bank1] [find_macro u_bank2] [find_macro u_bank3]]
set coef [find_macro u_coef]
set centre_channel [expr {150 * $dbu}]
set halo [expr {10 * $dbu}]

# North strip: integ west and calib east of the centre channel, flush with the core's north edge
set strip_width [[$integ getMaster] getWidth]
set strip_height [[$integ getMaster] getHeight]
set strip_y [snap [expr {$core_top - $strip_height}] $core_y $row_height]
place_on_grid $integ [expr {$centre_x - $centre_channel / 2 - $strip_width}] $strip_y R0
place_on_grid $calib [expr {$centre_x + $centre_channel / 2}] $strip_y R0 ceil

# South row: bank0 and bank1 flush with the core's south edge, pins facing north, either side of the
# centre channel
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
place_on_grid [lindex $banks 0] [expr {$centre_x - $centre_channel / 2 - $bank_width}] $core_y MX
place_on_grid [lindex $banks 1] [expr {$centre_x + $centre_channel / 2}] $core_y MX ceil

# East edge: the coefficient memory upright in the south-east corner, bank3 upright above it, both facing
# west. West edge: bank2 upright facing east, centred on the lane area. After rotation a bank is
# bank_height wide.
set lane_bottom [expr {$core_y + $bank_height}]
set lane_top $strip_y
set coef_width [[$coef getMaster] getWidth]
set coef_height [[$coef getMaster] getHeight]
place_on_grid $coef [expr {$core_right - $coef_height}] $core_y R270

set column_y [expr {($lane_bottom + $lane_top) / 2 - $bank_width / 2}]
place_on_grid [lindex $banks 2] $core_x $column_y R90
set east_y [snap [expr {$core_y + $coef_width + 2 * $halo}] $core_y $row_height ceil]
if {$east_y + $bank_width > $core_top} {
  utl::error FLW 913 "The core is too short for the coefficient memory and bank3 on the east edge"
}
place_on_grid [lindex $banks 3] [expr {$core_right - $bank_height}] $east_y R270

# TopMetal1 offset
# The power grid's straps must cross every supply band of the upright SRAMs (supply_bands.tcl). The banks
# stay flush with their edges, and the coefficient memory steps west from the corner, a site at a time up
# to 60 um, until one offset serves them all. The grid script reads the offset from the block.
source $::env(DBE_FLOW_DIR)/supply_bands.tcl
set coef_flush [lindex [$coef getLocation] 0]
set strap_offset ""
for {set step 0} {$step * $site_width <= 60 * $dbu && $strap_offset eq ""} {incr step} {
  $coef setPlacementStatus PLACED
  $coef setLocation [expr {$coef_flush - $step * $site_width}] $core_y
  $coef setPlacementStatus FIRM
  set strap_offset [strap_offset $block]
}
if {$strap_offset eq ""} {
  utl::error FLW 917 "No TopMetal1 offset crosses every supply band of the upright SRAMs"
}
odb::dbIntProperty_create $block dbe_strap_offset $strap_offset
utl::info FLW 918 "u_coef [microns [expr {$coef_flush - [lindex [$coef getLocation] 0]}]] um west of the corner,\
  TopMetal1 straps at [microns $strap_offset] um from the core edge"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 914 "Macro [$inst getName] has no place in the floorplan"
  }
}

# Keep-outs
# A hard blockage rings every macro: 10 um on its back and ends, one row height on its pin edge, where the
# capture and launch flops sit. It also covers the sliver left between the north strip and the core edge. The ring
# is drawn as four strips, not as one box over the macro, because the placer counts every blockage's whole
# area against each placement region.
set pin_halo $row_height

proc keep_out {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set south [expr {$orient eq "R0" ? $pin_halo : $halo}]
  set north [expr {$orient eq "MX" ? $pin_halo : $halo}]
  set west [expr {$orient eq "R270" ? $pin_halo : $halo}]
  set east [expr {$orient eq "R90" ? $pin_halo : $halo}]
  set left [expr {max([$box xMin] - $west, $core_x)}]
  set right [expr {min([$box xMax] + $east, $core_right)}]
  set bottom [expr {max([$box yMin] - $south, $core_y)}]
  set top [expr {min([$box yMax] + $north, $core_top)}]
  keep_out $left $bottom $right [$box yMin]
  keep_out $left [$box yMax] $right $top
  keep_out $left [$box yMin] [$box xMin] [$box yMax]
  keep_out [$box xMax] [$box yMin] $right [$box yMax]
}

# Pins
# Each chained input on the south edge has its output at the same x on the north edge. They sit in the
# centre channel on Metal4.
set chained {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend chained "ro_in_data\[$bit\]" "ro_out_data\[$bit\]"
}
lappend chained ro_in_valid ro_out_valid fp_in fp_out ring_in_clk ring_out_clk ring_in_data ring_out_data \
  ring_in_frame ring_out_frame
for {set bit 18} {$bit < 36} {incr bit} {
  lappend chained "ro_in_data\[$bit\]" "ro_out_data\[$bit\]"
}

set vertical_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal4]] getGridX]
set horizontal_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridY]
set track_pitch [expr {[lindex $horizontal_grid 1] - [lindex $horizontal_grid 0]}]
set pin_width [expr {round(0.3 * $dbu)}]
set pin_length [expr {round(1.0 * $dbu)}]

proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

proc place_port {name layer x y} {
  global pin_width pin_length die_height
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 915 "No port $name"
  }
  if {$layer eq "Metal4"} {
    set size [list [microns $pin_width] [microns $pin_length]]
    set y [expr {$y == 0 ? $pin_length / 2 : $die_height - $pin_length / 2}]
  } else {
    set size [list [microns $pin_length] [microns $pin_width]]
    set x [expr {$pin_length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] -pin_size $size
}

set chained_pitch [expr {6 * $site_width}]
set pairs [expr {[llength $chained] / 2}]
set first_x [expr {$centre_x - ($pairs - 1) * $chained_pitch / 2}]
foreach {south north} $chained {
  set x [nearest_track $vertical_grid $first_x]
  place_port $south Metal4 $x 0
  place_port $north Metal4 $x $die_height
  set first_x [expr {$first_x + $chained_pitch}]
}

# West edge on Metal3
# bank2 covers the middle of the west edge, so the pins keep to the spans below and above it. The ADC bus
# and then the clock and resets sit in the lower span, near the down-converters and the middle of the core.
# Each scan chain's ports go at the height of its share of the core, or at the nearest end of a free span.
set west_pitch [expr {8 * $track_pitch}]
set blocked_bottom [expr {[[[lindex $banks 2] getBBox] yMin] - $halo - 4 * $west_pitch}]
set blocked_top [expr {[[[lindex $banks 2] getBBox] yMax] + $halo + 4 * $west_pitch}]

set west_pins {}
set adc_ports {adc_valid}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend adc_ports "adc_data\[$bit\]"
}
set y [expr {$core_y + ($blocked_bottom - $core_y) / 3 - [llength $adc_ports] * $west_pitch / 2}]
foreach name $adc_ports {
  lappend west_pins $name $y
  set y [expr {$y + $west_pitch}]
}

set clock_y [expr {$core_y + 2 * ($blocked_bottom - $core_y) / 3}]
lappend west_pins ring_rst_n [expr {$clock_y - 2 * $west_pitch}] rst_n [expr {$clock_y - $west_pitch}] \
  clk $clock_y scan_en [expr {$clock_y + $west_pitch}] test_mode [expr {$clock_y + 2 * $west_pitch}]

set chains 16
set below {}
set above {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$core_y + ($chain + 0.5) * $core_height / $chains}]
  set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$y > $blocked_bottom && $y < ($blocked_bottom + $blocked_top) / 2} {
    set below [concat $ports $below]
  } elseif {$y >= ($blocked_bottom + $blocked_top) / 2 && $y < $blocked_top} {
    lappend above {*}$ports
  } else {
    lappend west_pins [lindex $ports 0] [expr {$y - $west_pitch / 2}] [lindex $ports 1] [expr {$y + $west_pitch / 2}]
  }
}

# Ports pushed out of the blocked span are stacked away from it, the chains nearest to it closest.
set taken {}
foreach {name y} $west_pins {
  set track [nearest_track $horizontal_grid $y]
  while {[lsearch -exact $taken $track] >= 0} {
    set track [expr {$track + $track_pitch}]
  }
  lappend taken [expr {$track - $track_pitch}] $track [expr {$track + $track_pitch}]
  place_port $name Metal3 0 $track
}
foreach {names start step} [list $below $blocked_bottom -$west_pitch $above $blocked_top $west_pitch] {
  set y $start
  foreach name $names {
    set track [nearest_track $horizontal_grid $y]
    while {[lsearch -exact $taken $track] >= 0} {
      set track [expr {$track + ($step > 0 ? $track_pitch : -$track_pitch)}]
    }
    lappend taken [expr {$track - $track_pitch}] $track [expr {$track + $track_pitch}]
    place_port $name Metal3 0 $track
    set y [expr {$y + $step}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 916 "Port [$bterm getName] has no place in the floorplan"
  }
}
