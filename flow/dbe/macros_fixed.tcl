# Macro placement
# The floorplan hook has placed and fixed every SRAM, so the macro placer finds nothing to move.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 920 "Macro [$inst getName] was not placed by the floorplan"
  }
}
