# Placed design with bank0 moved 50 um east, which check_floorplan must reject
read_db $::env(RESULTS_DIR)/3_place.odb
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank0?u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 50 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    set moved 1
  }
}
if {!$moved} {
  error "no bank0 macro to move"
}
write_db $::env(RESULTS_DIR)/floorplan_macro_moved.odb
