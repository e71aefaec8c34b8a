# Cell area per square tile of a placed dbe, for the run records
# openroad -no_init -exit scripts/tile_utilization.tcl with TILE_ODB (database) and TILE_SIZE (um, default 50).
# Prints the tiles over 80% and 90%, the ten fullest, and the mean and maximum per tile column. A tile's
# free area leaves out macros and hard blockages.

set size [expr {[info exists ::env(TILE_SIZE)] ? $::env(TILE_SIZE) : 50}]
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($size * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows [expr {int(ceil(double([$core dy]) / $tile))}]

proc add_box {array_name x0 y0 x1 y1} {
  upvar $array_name area
  global tile core columns rows
  set first_column [expr {max(0, ($x0 - [$core xMin]) / $tile)}]
  set last_column [expr {min($columns - 1, ($x1 - 1 - [$core xMin]) / $tile)}]
  set first_row [expr {max(0, ($y0 - [$core yMin]) / $tile)}]
  set last_row [expr {min($rows - 1, ($y1 - 1 - [$core yMin]) / $tile)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left [expr {[$core xMin] + $column * $tile}]
    set overlap_x [expr {min($x1, $left + $tile) - max($x0, $left)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bottom [expr {[$core yMin] + $row * $tile}]
      set overlap_y [expr {min($y1, $bottom + $tile) - max($y0, $bottom)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set key $column,$row
        if {![info exists area($key)]} {
          set area($key) 0.0
        }
        set area($key) [expr {$area($key) + double($overlap_x) * $overlap_y}]
      }
    }
  }
}

# Cells, and what no cell may use
array set cells {}
array set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    add_box blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {[$inst isPlaced] && ![string match "*fill*" [[$inst getMaster] getName]]} {
    add_box cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  add_box blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Utilization per tile
set tiles {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set key $column,$row
    set whole [expr {double($tile) * $tile - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
    if {$whole < 0.25 * $tile * $tile} continue
    set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
    lappend tiles [list [expr {100.0 * $used / $whole}] $column $row]
  }
}

set over80 0
set over90 0
foreach item $tiles {
  if {[lindex $item 0] > 80.0} { incr over80 }
  if {[lindex $item 0] > 90.0} { incr over90 }
}
puts [format "tiles of %g um: %d with cells, %d over 80%%, %d over 90%%" $size [llength $tiles] $over80 $over90]
foreach item [lrange [lsort -real -decreasing -index 0 $tiles] 0 9] {
  lassign $item percent column row
  puts [format "  tile at x %.0f um, y %.0f um: %.0f%%" [expr {([$core xMin] + ($column + 0.5) * $tile) / double($dbu)}] \
    [expr {([$core yMin] + ($row + 0.5) * $tile) / double($dbu)}] $percent]
}
for {set column 0} {$column < $columns} {incr column} {
  set values [lmap item $tiles {expr {[lindex $item 1] == $column ? [lindex $item 0] : [continue]}}]
  if {[llength $values] == 0} continue
  puts [format "  column x %.0f um: mean %.0f%%, max %.0f%%" [expr {([$core xMin] + ($column + 0.5) * $tile) / double($dbu)}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
