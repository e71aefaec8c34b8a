# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Block supply pins
# Each block's supply pins are TopMetal1 straps over its whole height at a fixed pitch, found here from its
# LEF.
set block [ord::get_db_block]
set first {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set first $inst
  }
}
set master [$first getMaster]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] == [$master getHeight]} {
        lappend straps($net) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps($net) [lsort -integer -index 0 -unique $straps($net)]
  if {[llength $straps($net)] < 2} {
    utl::error FLW 962 "[$master getName] has fewer than two $net straps on TopMetal1"
  }
}
lassign [lindex $straps(VDD) 0] left right
set strap_width [expr {$right - $left}]
set strap_pitch [expr {[lindex $straps(VDD) 1 0] - $left}]
foreach net {VDD VSS} {
  set left [lindex $straps($net) 0 0]
  foreach strap $straps($net) {
    if {([lindex $strap 0] - $left) % $strap_pitch || [lindex $strap 1] - [lindex $strap 0] != $strap_width} {
      utl::error FLW 963 "The $net straps of [$master getName] are not evenly spaced"
    }
  }
  # pdngen places a strap's centre line at its offset from the core.
  set centre [expr {[lindex [$first getLocation] 0] + $left + $strap_width / 2 - [[$block getCoreArea] xMin]}]
  set strap_offset($net) [expr {$centre % $strap_pitch}]
}

# Grid
# The strips' Metal1 rails rise to TopMetal1 straps in line with the blocks' own supply pins, and those to
# TopMetal2 straps, which run east-west over the whole die and are the pair's supply pins. Over the blocks
# the TopMetal2 straps reach down to the blocks' TopMetal1 pins. Each strap is 10 um wide and VDD and VSS
# lie 6 um apart, so TopMetal2 lines keep more than the kit's 5 um for wide lines that run side by side. The
# first pair is centred on the south strip's rows and the last on the north strip's, and the pitch, near
# 50 um, is the one that divides the distance between them.
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set dbu [$block getDbUnitsPerMicron]
set edge_strip [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set edge_strip [expr {min($edge_strip, [[$inst getBBox] yMin])}]
  }
}
set span [expr {[[$block getDieArea] yMax] - $edge_strip}]
set grid [expr {round(0.005 * $dbu)}]
set pitch 0
for {set step 0} {$step < 20 && $pitch == 0} {incr step} {
  foreach count [list [expr {round($span / (50.0 * $dbu)) + $step}] [expr {round($span / (50.0 * $dbu)) - $step}]] {
    if {$count > 0 && $span % $count == 0 && ($span / $count) % $grid == 0} {
      set pitch [expr {$span / $count}]
      break
    }
  }
}
if {$pitch == 0} {
  utl::error FLW 960 "No TopMetal2 pitch near 50 um divides [microns $span] um"
}
set mesh_width 10.0
set mesh_gap 6.0
set strip_room [expr {[microns [expr {$edge_strip - [[$block getCoreArea] yMin]}]] - 2 * $mesh_width - $mesh_gap}]
if {$strip_room < 0} {
  utl::error FLW 964 "The south strip is too narrow for a VDD and a VSS strap on TopMetal2"
}
set vdd_offset [expr {floor(($strip_room + $mesh_width) / 2 * 200) / 200}]
set vss_offset [expr {$vdd_offset + $mesh_width + $mesh_gap}]
utl::info FLW 961 "TopMetal2 straps $mesh_width um wide at a pitch of [microns $pitch] um, VDD at $vdd_offset um and\
  VSS at $vss_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width [microns $strap_width] \
    -pitch [microns $strap_pitch] -offset [microns $strap_offset($net)]
}
add_pdn_stripe -grid core -layer TopMetal2 -nets VDD -width $mesh_width -pitch [microns $pitch] \
  -offset $vdd_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -nets VSS -width $mesh_width -pitch [microns $pitch] \
  -offset $vss_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Blocks
# Their supply pins are TopMetal1 straps over their whole height, so the TopMetal2 straps join them from
# above.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
define_pdn_grid -name blocks -macro -instances $blocks -voltage_domains CORE
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
