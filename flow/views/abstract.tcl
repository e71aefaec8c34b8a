# Abstract LEF of dbe

read_db $::env(VIEWS_SOURCE).odb
set lef $::env(VIEWS_DIR)/dbe.lef
write_abstract_lef -bloat_occupied_layers $lef

# The covers end at the last shape, which leaves the east margin open to the level above. Each one is
# widened here to the whole outline, so that nothing is routed across the block but to its pins.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set in_obs 0
set widened 0
set file [open $lef w]
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [string trim $line] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [string match "RECT *" [string trim $line]]} {
    set line "     $outline"
    incr widened
  }
  puts $file $line
}
close $file
if {$widened == 0} {
  utl::error FLW 933 "dbe.lef has no obstruction to widen"
}
utl::info FLW 934 "$widened obstructions widened to the outline"
