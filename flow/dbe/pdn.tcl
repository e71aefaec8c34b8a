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
# at each strap, so the pitch stays at 75.6 um. A VDD strap must lie wholly inside each supply band (VDD!
# near the pins, VDDARRAY! behind them, VSS! across) of every upright SRAM, since on those the straps are
# the only way in.
# The floorplan chose the offset and recorded it on the block.
source $::env(DBE_FLOW_DIR)/supply_bands.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set property [odb::dbIntProperty_find $block dbe_strap_offset]
if {$property eq "NULL"} {
  utl::error FLW 950 "The floorplan recorded no TopMetal1 offset"
}
set strap_offset [$property getValue]
if {![covered $block $strap_offset [upright_bands $block]]} {
  utl::error FLW 954 "TopMetal1 straps at [expr {$strap_offset / double($dbu)}] um miss a supply band of an upright SRAM"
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
