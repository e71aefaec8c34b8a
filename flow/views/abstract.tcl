# Abstract LEF of dbe

read_db $::env(VIEWS_SOURCE).odb
set block [ord::get_db_block]

# Antenna areas of the library pins
# A pin that lists its gate on several layers is given its largest value, which is the gate area seen
# once the pin is fully connected. The antenna checker reads such a pin the same way.
set library_area [dict create]
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set macro ""
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      ANTENNAMODEL {
        if {[lindex $words 1] ne "OXIDE1"} {
          utl::error FLW 935 "$macro/$pin in $path has antenna model [lindex $words 1], which is not summed here"
        }
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$pin ne ""} {
          set kind [lindex $words 0]
          set area [lindex $words 1]
          if {[dict exists $library_area $macro $pin $kind]} {
            set area [expr {max($area, [dict get $library_area $macro $pin $kind])}]
          }
          dict set library_area $macro $pin $kind $area
        }
      }
    }
  }
}

# Antenna areas of the block pins
set pin_area [dict create]
set bare_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set macro [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $library_area $macro $pin]} {
        utl::error FLW 936 "Pin [$bterm getName] reaches $macro/$pin ([[$iterm getInst] getName]),\
          which has no antenna area in the LEF files"
      }
      if {[dict exists $library_area $macro $pin ANTENNAGATEAREA]} {
        set gate [expr {$gate + [dict get $library_area $macro $pin ANTENNAGATEAREA]}]
      }
      if {[dict exists $library_area $macro $pin ANTENNADIFFAREA]} {
        set diff [expr {$diff + [dict get $library_area $macro $pin ANTENNADIFFAREA]}]
      }
    }
  }
  # A pin whose net reaches no cell has neither gate nor diffusion, so it correctly gets no values.
  if {$gate == 0 && $diff == 0} {
    lappend bare_pins [$bterm getName]
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set pin_area [$bterm getName] [list $gate $diff $layer]
}
if {[llength $bare_pins] > 0} {
  utl::warn FLW 937 "[llength $bare_pins] pins reach no cell: $bare_pins"
}

set lef $::env(VIEWS_DIR)/dbe.lef
write_abstract_lef -bloat_occupied_layers $lef

# The covers end at the last shape, which leaves the east margin open to the level above. Each one is
# widened here to the whole outline, so that nothing is routed across the block but to its pins.
# The antenna areas are written into the signal pins in the same pass, in the form of the cell LEF.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set in_obs 0
set widened 0
set pin ""
set annotated 0
set file [open $lef w]
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [string trim $line] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [string match "RECT *" [string trim $line]]} {
    set line "     $outline"
    incr widened
  } elseif {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  }
  puts $file $line
  if {[string trim $line] eq "USE SIGNAL ;" && [dict exists $pin_area $pin]} {
    lassign [dict get $pin_area $pin] gate diff layer
    if {$diff > 0} {
      puts $file [format "    ANTENNADIFFAREA %s LAYER %s ;" [regsub {\.?0+$} [format %.6f $diff] ""] $layer]
    }
    if {$gate > 0} {
      puts $file "    ANTENNAMODEL OXIDE1 ;"
      puts $file [format "      ANTENNAGATEAREA %s LAYER %s ;" [regsub {\.?0+$} [format %.6f $gate] ""] $layer]
    }
    incr annotated
  }
}
close $file
if {$widened == 0} {
  utl::error FLW 933 "dbe.lef has no obstruction to widen"
}
utl::info FLW 934 "$widened obstructions widened to the outline"
if {$annotated != [dict size $pin_area]} {
  utl::error FLW 938 "Antenna areas written for $annotated of [dict size $pin_area] signal pins of dbe.lef"
}
utl::info FLW 939 "Antenna areas written for $annotated signal pins"

# Run and commit
puts [exec tclsh [file dirname [info script]]/stamp.tcl $::env(VIEWS_RUN) $lef]
