# Tie cells at their loads
# Global placement leaves the tie cells of the SRAMs' BIST and mode pins where the floorplan's tie repair
# put them, up to 565 um from their pins in r19's probe of the release placement. Their wires then run along
# the pin faces, where the release's global route ended with its overflows. Every tie cell is moved next to
# its load, in front of the pin edge for an SRAM pin, and the detailed placer legalizes it there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0

foreach tie [$block getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
  set net ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} continue

  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set inst [$load getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      set width [[$tie getMaster] getWidth]
      set height [[$tie getMaster] getHeight]
      switch [$inst getOrient] {
        R0 { set y [expr {[$box yMin] - $row_height - $height}] }
        MX { set y [expr {[$box yMax] + $row_height}] }
        R90 { set x [expr {[$box xMax] + $row_height}] }
        R270 { set x [expr {[$box xMin] - $row_height - $width}] }
        default {
          utl::error FLW 947 "[$inst getName] has orientation [$inst getOrient], which the tie cells do not expect"
        }
      }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $tie setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
  incr moved
}

utl::info FLW 948 "$moved tie cells moved to their loads"
