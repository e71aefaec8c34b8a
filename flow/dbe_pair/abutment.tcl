# Nets across the abutment
# Each joins a north pin of the south block to the south pin of the north block at the same x, and the two
# pin shapes touch, so the router draws nothing. A short wire over both pins gives the net the wiring that
# extraction and the connectivity checks read. It lies within the pin shapes on their own layer.
set block [ord::get_db_block]
set joined 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 0 || [llength $iterms] != 2} continue
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} continue
  set boxes [lmap iterm $iterms {$iterm getBBox}]
  set low [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] 0]
  set high [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] 1]
  if {[$low yMax] != [$high yMin] || [$low xMin] != [$high xMin] || [$low xMax] != [$high xMax]} {
    utl::error FLW 970 "The block pins of [$net getName] do not meet across the abutment"
  }
  set mpin [lindex [[[lindex $iterms 0] getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set x [expr {([$low xMin] + [$low xMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {([$low yMin] + [$low yMax]) / 2}]
  $encoder addPoint $x [expr {([$high yMin] + [$high yMax]) / 2}]
  $encoder end
  incr joined
}
utl::info FLW 971 "$joined nets joined across the abutment"
