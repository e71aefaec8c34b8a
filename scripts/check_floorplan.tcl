# Floorplan and scan targets of dbe, held against the placed design and the flow's settings
#
# Run with the flow's settings in the environment (make -f flow/dbe.mk check-floorplan), on the placed database
# that DBE_CHECK_ODB names. Every check prints one line, and any miss, a missing file or setting included, ends
# with exit status 1. It was seen to fail on a placed dbe with one SRAM moved 50 um east by
# tests/cases/floorplan_macro_moved.tcl (four checks failed), and on a global placement with 300 cells moved
# into the ring of bank2 (keepouts, 88% covered).

set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "check_floorplan: $failures checks failed"
  exit [expr {$failures > 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict setting_$name 0 "not set in the flow"
    finish
  }
  return $::env($name)
}

# Inputs
set results [setting RESULTS_DIR]
set placed [setting DBE_CHECK_ODB]
set floorplan "$results/2_floorplan.odb"
foreach file [list $placed $floorplan] {
  if {![file exists $file]} {
    verdict input 0 "$file is missing"
    finish
  }
}
verdict input 1 "$placed"

# Targets and tolerances
# The core is sized on whole rows and sites, which moves utilization by well under 0.5 points and the
# die's ratio by well under 0.1%.
set target_utilization [expr {100.0 * [setting DBE_TARGET_UTILIZATION]}]
set utilization_tolerance 0.5
set ratio_tolerance 0.001
set margin_target [setting DBE_DIE_MARGIN]
set centre_channel 150.0
set halo 10.0
set chains 16
set top_layer Metal5

read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]

# Utilization at floorplan: standard cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% at floorplan, target %.1f%% +- %.1f" $utilization $target_utilization $utilization_tolerance]
odb::dbDatabase_destroy $floorplan_db

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict die_ratio [expr {abs($ratio / 1.5 - 1.0) <= $ratio_tolerance}] \
  [format "%.3f x %.3f um, %.4f to 1 (3:2 is 1.5)" [um [$die dx]] [um [$die dy]] $ratio]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set ok 1
foreach margin $margins {
  if {$margin < $margin_target - 1e-6 || $margin >= $margin_target + $row_height} {
    set ok 0
  }
}
verdict die_margin $ok [format "west %.2f, south %.2f, east %.2f, north %.2f um, target %.0f up to the site grid" \
  {*}$margins $margin_target]

# Macros
proc macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The edge on which an instance's signal pins lie, as placed
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {south 0 north 0 west 0 east 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} { dict incr edges south }
    if {[$pin yMax] == [$box yMax]} { dict incr edges north }
    if {[$pin xMin] == [$box xMin]} { dict incr edges west }
    if {[$pin xMax] == [$box xMax]} { dict incr edges east }
  }
  set best south
  dict for {edge count} $edges {
    if {$count > [dict get $edges $best]} {
      set best $edge
    }
  }
  return $best
}

set expected {
  u_integ RM_IHPSG13_1P_64x64_c2_bm_bist south
  u_calib RM_IHPSG13_1P_64x64_c2_bm_bist south
  u_bank0 RM_IHPSG13_2P_256x32_c2_bm_bist north
  u_bank1 RM_IHPSG13_2P_256x32_c2_bm_bist north
  u_bank2 RM_IHPSG13_2P_256x32_c2_bm_bist east
  u_bank3 RM_IHPSG13_2P_256x32_c2_bm_bist west
  u_coef RM_IHPSG13_1P_256x48_c2_bm_bist west
}
set boxes {}
foreach {name master facing} $expected {
  set found [macro $name]
  if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
    verdict macro_$name 0 "expected one $master"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set edge [pin_edge $inst]
  lassign [$inst getLocation] x y
  set on_grid [expr {($x - [$core xMin]) % round($site_width * $dbu) == 0
    && ($y - [$core yMin]) % round($row_height * $dbu) == 0}]
  verdict macro_$name [expr {$edge eq $facing && $on_grid && [$inst isFixed]}] \
    "[$inst getOrient] at ([um $x], [um $y]), pins face $edge (want $facing), [expr {$on_grid ? "on" : "off"}] the row grid, [$inst getPlacementStatus]"
}

if {[dict size $boxes] == 7} {
  lassign [dict get $boxes u_integ] integ_x0 integ_y0 integ_x1 integ_y1
  lassign [dict get $boxes u_calib] calib_x0 calib_y0 calib_x1 calib_y1
  set core_top [um [$core yMax]]
  set gap [expr {$calib_x0 - $integ_x1}]
  verdict north_strip [expr {$core_top - $integ_y1 < $row_height && $core_top - $calib_y1 < $row_height
    && $integ_x1 <= $centre_x && $calib_x0 >= $centre_x && $gap >= $centre_channel
    && $gap <= $centre_channel + 2 * $site_width}] \
    [format "integ west, calib east, %.2f um from the north edge, %.2f um apart" [expr {$core_top - $integ_y1}] $gap]

  lassign [dict get $boxes u_bank0] b0x0 b0y0 b0x1 b0y1
  lassign [dict get $boxes u_bank1] b1x0 b1y0 b1x1 b1y1
  lassign [dict get $boxes u_bank2] b2x0 b2y0 b2x1 b2y1
  lassign [dict get $boxes u_bank3] b3x0 b3y0 b3x1 b3y1
  set core_bottom [um [$core yMin]]
  set ok [expr {$b0y0 == $core_bottom && $b1y0 == $core_bottom && $b0x1 <= $centre_x && $b1x0 >= $centre_x
    && $b1x0 - $b0x1 >= $centre_channel && $b1x0 - $b0x1 <= $centre_channel + 2 * $site_width}]
  verdict south_row $ok [format "bank0 and bank1 %.2f um from the south edge, %.2f um apart" \
    [expr {min($b0y0, $b1y0) - $core_bottom}] [expr {$b1x0 - $b0x1}]]

  set lane_bottom [expr {max($b0y1, $b1y1)}]
  set lane_top [expr {min($integ_y0, $calib_y0)}]
  set middle [expr {($lane_bottom + $lane_top) / 2}]
  set core_right [um [$core xMax]]
  set ok [expr {$b2x0 == [um [$core xMin]] && $b2y0 >= $lane_bottom && $b2y1 <= $lane_top
    && abs(($b2y0 + $b2y1) / 2 - $middle) <= $row_height}]
  verdict bank2 $ok [format "x %.2f, y %.2f to %.2f, lane area middle %.2f" $b2x0 $b2y0 $b2y1 $middle]

  lassign [dict get $boxes u_coef] cx0 cy0 cx1 cy1
  set ok [expr {$core_right - $cx1 >= 0 && $core_right - $cx1 < 60.0 + $site_width && $cy0 == $core_bottom
    && $core_right - $b3x1 >= 0 && $core_right - $b3x1 < $site_width && $b3y0 >= $cy1 + 2 * $halo
    && $b3y0 < $cy1 + 2 * $halo + $row_height && $b3y1 <= [um [$core yMax]]}]
  verdict east_edge $ok [format "coef from (%.2f, %.2f) to (%.2f, %.2f), bank3 from y %.2f to %.2f, core edge at x %.2f" \
    $cx0 $cy0 $cx1 $cy1 $b3y0 $b3y1 $core_right]

  set intruders {}
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $centre_x - $centre_channel / 2 + $site_width && $x0 < $centre_x + $centre_channel / 2 - $site_width} {
      lappend intruders $name
    }
  }
  verdict centre_channel [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "taken by [join $intruders {, }]" : "free of macros from south to north"}]
}

# Keep-outs: a hard blockage around every macro, and no cell inside it
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0)} continue
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set problems {}
foreach {name master facing} $expected {
  if {![dict exists $boxes $name]} continue
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set south [expr {$facing eq "south" ? $row_height : $halo}]
  set north [expr {$facing eq "north" ? $row_height : $halo}]
  set west [expr {$facing eq "west" ? $row_height : $halo}]
  set east [expr {$facing eq "east" ? $row_height : $halo}]
  lassign [list [expr {max($x0 - $west, [um [$core xMin]])}] [expr {max($y0 - $south, [um [$core yMin]])}] \
    [expr {min($x1 + $east, [um [$core xMax]])}] [expr {min($y1 + $north, [um [$core yMax]])}]] wx0 wy0 wx1 wy1
  # The ring is four strips: south, north, west and east of the macro
  set strips [list [list $wx0 $wy0 $wx1 $y0] [list $wx0 $y1 $wx1 $wy1] [list $wx0 $y0 $x0 $y1] [list $x1 $y0 $wx1 $y1]]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 - $sx0 < 1e-3 || $sy1 - $sy0 < 1e-3} continue
    set covered 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $sx0 + 1e-3 && $by0 <= $sy0 + 1e-3 && $bx1 >= $sx1 - 1e-3 && $by1 >= $sy1 - 1e-3} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "$name has no keep-out of $halo um, $row_height um on its pin edge"
      break
    }
  }
}
# Global placement spills cells over the edges of the keep-outs, and the detailed placer moves them out. So on
# a global placement (DBE_CHECK_GLOBAL_PLACEMENT=1) cells may cover at most half the target density of any
# keep-out, where a placer that ignored the keep-outs would fill them to about that density. On every other
# database no cell may lie inside.
set global_placement [expr {[info exists ::env(DBE_CHECK_GLOBAL_PLACEMENT)] && $::env(DBE_CHECK_GLOBAL_PLACEMENT) eq "1"}]
set covered [lrepeat [llength $blockages] 0.0]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set inside 0
  set index 0
  foreach keepout $blockages {
    lassign $keepout bx0 by0 bx1 by1
    set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set height [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$width > 0 && $height > 0} {
      lset covered $index [expr {[lindex $covered $index] + $width * $height}]
      set inside 1
    }
    incr index
  }
  incr intruders $inside
}
if {$global_placement} {
  set limit [expr {[setting PLACE_DENSITY] / 2}]
  set fullest 0.0
  foreach keepout $blockages area $covered {
    lassign $keepout bx0 by0 bx1 by1
    set fraction [expr {($bx1 - $bx0) * ($by1 - $by0) > 0 ? $area / (($bx1 - $bx0) * ($by1 - $by0)) : 0.0}]
    set fullest [expr {max($fullest, $fraction)}]
    if {$fraction > $limit} {
      lappend problems [format "keep-out at (%.2f, %.2f) %.0f%% covered" $bx0 $by0 [expr {100 * $fraction}]]
    }
  }
  set clean [format "every macro ringed, %d cells of the global placement across their edges, at most %.0f%% of a keep-out covered (limit %.0f%%)" \
    $intruders [expr {100 * $fullest}] [expr {100 * $limit}]]
} else {
  if {$intruders} {
    lappend problems "$intruders cells inside keep-outs"
  }
  set clean "every macro ringed, no cell inside"
}
verdict keepouts [expr {[llength $problems] == 0 && [dict size $boxes] == 7}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : $clean}]

# Pins
proc pin_shape {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set pairs {ro_in_valid ro_out_valid fp_in fp_out ring_in_clk ring_out_clk ring_in_data ring_out_data
  ring_in_frame ring_out_frame}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend pairs "ro_in_data\[$bit\]" "ro_out_data\[$bit\]"
}
set problems {}
foreach {south north} $pairs {
  set lower [pin_shape $south]
  set upper [pin_shape $north]
  if {$lower eq "" || $upper eq ""} {
    lappend problems "$south or $north unplaced"
    continue
  }
  lassign $lower lower_layer lx0 ly0 lx1 ly1
  lassign $upper upper_layer ux0 uy0 ux1 uy1
  if {$lower_layer ne "Metal4" || $upper_layer ne "Metal4"} {
    lappend problems "$south/$north on $lower_layer/$upper_layer"
  }
  if {$lx0 != $ux0 || $lx1 != $ux1} {
    lappend problems "$south at [um $lx0], $north at [um $ux0]"
  }
  if {$ly0 != [$die yMin] || $uy1 != [$die yMax]} {
    lappend problems "$south/$north off the south/north edge"
  }
  if {abs([um [expr {($lx0 + $lx1) / 2}]] - $centre_x) > $centre_channel / 2} {
    lappend problems "$south outside the centre channel"
  }
}
verdict chained_pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[expr {[llength $pairs] / 2}] pairs on Metal4 at one x south and north, in the centre channel"}]

set west {clk rst_n ring_rst_n adc_valid scan_en test_mode}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "adc_data\[$bit\]"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set problems {}
foreach name $west {
  set shape [pin_shape $name]
  if {$shape eq ""} {
    lappend problems "$name unplaced"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {$layer ne "Metal3" || $x0 != [$die xMin]} {
    lappend problems "$name on $layer at x [um $x0]"
  }
  if {[string match adc_* $name] && ($y1 + $y0) / 2 > ([$die yMin] + [$die yMax]) / 2} {
    lappend problems "$name above the middle of the west edge"
  }
}
verdict west_pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $west] pins on Metal3 at the west edge, ADC in the lower half"}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[pin_shape [$bterm getName]] eq ""} {
    lappend unplaced [$bterm getName]
  }
}
verdict all_pins [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "unplaced: [join [lrange $unplaced 0 4] {, }]" : "every signal port placed"}]

# Routing layers: the flow's setting, the database's, and every signal shape
set max_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
set database_level [$block getMaxRoutingLayer]
verdict routing_layers [expr {$max_layer eq $top_layer && $database_level == $top_level && [llength $high] == 0}] \
  "MAX_ROUTING_LAYER $max_layer, database level $database_level, [llength $high] signal shapes above $top_layer"

# Scan
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [[$inst getMaster] getName]]
}

# The port that a net comes from, through buffers, inverters and clock gates
# Each net's answer is kept: before repair a port buffer drives thousands of scan enables on one net, and
# finding its driver again for each of them took minutes.
set source_ports [dict create]
proc source_port {net} {
  global source_ports
  if {[dict exists $source_ports $net]} {
    return [dict get $source_ports $net]
  }
  set start $net
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![passes_through [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [$input getNet]
  }
  dict set source_ports $start $port
  return $port
}

# The scan inputs and scan outputs that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_and2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
          && [source_port [[$inst findITerm B] getNet]] eq "scan_en"} {
        # The gate with scan_en in front of scan_out
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match sg13g2_dl* $name] && ![string match sg13g2_*gcp* $name]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, $plain flops without scan"

set unenabled 0
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    incr unenabled
  }
}
verdict scan_enable [expr {$unenabled == 0}] "$unenabled scan flops not enabled from scan_en"

set visited {}
set problems {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domains {}
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "chain $chain broken after $length flops"
      break
    }
    set loads [scan_loads $net]
    set outputs [lsearch -all -inline -glob $loads scan_out*]
    set flop_loads [lsearch -all -inline -not -glob $loads scan_out*]
    if {[llength $flop_loads] == 1 && [llength $outputs] == 0} {
      set inst [lindex $flop_loads 0]
      if {[dict exists $visited [$inst getName]]} {
        lappend problems "chain $chain loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] $chain
      set clock [source_port [[$inst findITerm CLK] getNet]]
      if {$clock ni $domains} {
        lappend domains $clock
      }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
    } elseif {[llength $outputs] == 1 && [lindex $outputs 0] eq "scan_out\[$chain\]"} {
      break
    } else {
      lappend problems "chain $chain forks or ends wrongly after $length flops ([llength $flop_loads] flops, outputs $outputs)"
      break
    }
  }
  if {[llength $domains] > 1} {
    lappend problems "chain $chain mixes [join $domains { and }]"
  }
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    set driver [expr {$data eq "NULL" ? "" : [driver_of $data]}]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    } elseif {$driver ne "" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]
        && [source_port [[[$driver getInst] findITerm CLK] getNet]] ne [lindex $domains 0]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
set missed [expr {[llength $flops] - [dict size $visited]}]
if {$missed} {
  lappend problems "$missed scan flops on no chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$chains chains of [join $lengths {, }] flops, one domain each"}]

# Supply rails at the macros
# A Metal1 rail that reaches a macro's edge touches the macro's own Metal1, which LVS reads as a fault.
set touching {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal1"} continue
        if {[$wire xMin] <= [$box xMax] && [$wire xMax] >= [$box xMin] && [$wire yMin] <= [$box yMax]
            && [$wire yMax] >= [$box yMin]} {
          lappend touching "[$net getName] at [$inst getName]"
        }
      }
    }
  }
}
verdict macro_rails [expr {[llength $touching] == 0}] \
  [expr {[llength $touching] ? "[llength $touching] Metal1 rails touch a macro: [join [lrange $touching 0 2] {, }]" : "no Metal1 rail touches a macro"}]

finish
