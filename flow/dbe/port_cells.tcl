# Port buffers and port registers at their pins
# Global placement has nothing that holds a port buffer at its pin: its two nets have the same length wherever
# it sits on the line from the pin to the logic. The repair steps leave every port net untouched
# (repair_cells.tcl), so each port buffer is moved into the first row at its pin, and the one register that it
# feeds (an input) or that drives it (an output) next to it. The detailed placer legalizes both. Clock
# ports keep their trees and the scan chain ports their chains.
# The flow sources this hook inside a procedure, so the values that near_pin reads are global.
global core row_height
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Location of a cell that is the given number of rows (or cell widths) in from the pin
proc near_pin {inst pin_x pin_y edge depth} {
  global core row_height
  set width [[$inst getMaster] getWidth]
  switch $edge {
    south { $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$core yMin] + $depth * $row_height}] }
    north { $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$core yMax] - ($depth + 1) * $row_height}] }
    west { $inst setLocation [expr {[$core xMin] + $depth * 2 * $width}] [expr {$pin_y - $row_height / 2}] }
    east { $inst setLocation [expr {[$core xMax] - ($depth + 1) * $width}] [expr {$pin_y - $row_height / 2}] }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffers 0
set registers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0 ||
      [string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_y <= [$core yMin]} {
    set edge south
  } elseif {$pin_y >= [$core yMax]} {
    set edge north
  } elseif {$pin_x <= [$core xMin]} {
    set edge west
  } else {
    set edge east
  }

  if {[$bterm getIoType] eq "INPUT"} {
    set load [only_load $net]
    if {$load eq "" || ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} continue
    set buffer [$load getInst]
    set inner [only_load [[$buffer findITerm X] getNet]]
  } else {
    set source [driver $net]
    if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} continue
    set buffer [$source getInst]
    set inner [driver [[$buffer findITerm A] getNet]]
    if {$inner ne "" && [only_load [$inner getNet]] eq ""} {
      set inner ""
    }
  }
  near_pin $buffer $pin_x $pin_y $edge 0
  incr buffers
  if {$inner ne "" && [[[$inner getInst] getMaster] isSequential]} {
    near_pin [$inner getInst] $pin_x $pin_y $edge 1
    incr registers
  }
}
utl::info FLW 943 "$buffers port buffers and $registers port registers moved to their pins"
