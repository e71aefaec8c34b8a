# Capture flops at the SRAM output pins
# Global placement pulls each capture flop towards the logic that it feeds. In r15 the lane-3 flops sat up to
# 320 um from bank3's pins, behind a repair buffer each, and B_DOUT[23] then drove 65.89 fF against the SRAM's
# limit of 64 fF. Every flop whose D input is an SRAM output's only load is therefore moved next to that pin,
# just outside the keep-out on the pin edge, and the detailed placer legalizes it there. The nets from the
# flops to the lanes have a whole cycle.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set missed {}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set orient [$macro getOrient]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} continue
    set flop [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$flop eq "" || ![[$flop getMaster] isSequential] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      lappend missed [$macro getName]/[[$iterm getMTerm] getName]
      continue
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    switch $orient {
      R0 {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$box yMin] - $row_height - $height}]
      }
      MX {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$box yMax] + $row_height}]
      }
      R90 {
        set x [expr {[$box xMax] + $row_height}]
        set y [expr {$pin_y - $height / 2}]
      }
      R270 {
        set x [expr {[$box xMin] - $row_height - $width}]
        set y [expr {$pin_y - $height / 2}]
      }
      default {
        utl::error FLW 940 "[$macro getName] has orientation $orient, which the capture flops do not expect"
      }
    }
    $flop setLocation $x $y
    incr moved
  }
}

utl::info FLW 941 "$moved capture flops moved to their SRAM pins"
if {[llength $missed]} {
  utl::error FLW 942 "SRAM outputs without a capture flop as only load: [join [lrange $missed 0 9] {, }]"
}
