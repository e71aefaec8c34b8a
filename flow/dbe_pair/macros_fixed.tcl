# Macro placement
# The floorplan hook has placed and fixed both blocks, so the macro placer finds nothing to move.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 950 "Block [$inst getName] was not placed by the floorplan"
  }
}
