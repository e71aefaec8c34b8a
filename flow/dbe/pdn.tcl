# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal1 straps run over the whole height, macros included, and are the block's supply pins. The
# Metal1 rails reach them through stacked vias, which block about six vertical tracks on Metal2 and Metal4
# at each strap, so the pitch stays at 75.6 um. The offset is chosen so that a VDD strap lies wholly
# inside each supply band (VDD! near the pins, VDDARRAY! behind them, VSS! across) of every upright SRAM,
# since on those the straps are the only way in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set strap_width [expr {round(2.2 * $dbu)}]
set strap_pitch [expr {round(75.6 * $dbu)}]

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

set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
  foreach pin {VDD! VDDARRAY! VSS!} {
    lappend bands [list [$inst getName] $pin [pin_bands $inst $pin]]
  }
}

# Whether straps at this offset cross every part of every band. The grid centres its first strap, a VSS
# one, on the offset, and the VDD straps half a pitch later.
proc covered {offset bands core_x strap_width strap_pitch} {
  foreach band $bands {
    lassign $band name pin ranges
    foreach range $ranges {
      lassign $range low high
      set origin [expr {$core_x + $offset - $strap_width / 2}]
      if {$pin ne "VSS!"} {
        set origin [expr {$origin + $strap_pitch / 2}]
      }
      set first [expr {int(ceil(double($low - $origin) / $strap_pitch))}]
      set start [expr {$origin + $first * $strap_pitch}]
      if {$start + $strap_width > $high} {
        return 0
      }
    }
  }
  return 1
}

if {[llength $bands] == 0} {
  utl::error FLW 953 "No supply bands found on the upright SRAMs"
}

set site [expr {round(0.48 * $dbu)}]
set strap_offset ""
for {set offset 0} {$offset < $strap_pitch} {incr offset $site} {
  if {[covered $offset $bands $core_x $strap_width $strap_pitch]} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  utl::error FLW 950 "No TopMetal1 offset puts a VDD strap across every supply band of the upright SRAMs"
}
utl::info FLW 951 "TopMetal1 straps at [expr {$strap_offset / double($dbu)}] um from the core edge"

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset [expr {$strap_offset / double($dbu)}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The macros' supply pins run along their height on Metal4. On a macro lying flat, Metal5 straps cross
# them at a pitch that reaches both the periphery and the array part of each pin, and join the TopMetal1
# straps above. On an upright macro the pins run east-west like Metal5, so the TopMetal1 straps cross them
# and reach down through stacked vias.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram_flat -macro -cells $sram_masters -orient {R0 R180 MX MY} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width 1.8 -pitch 14.0 -offset 3.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_upright -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
