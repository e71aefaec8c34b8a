# Clock feeds of dbe_pair
# The stock buffering leaves clock ports alone, so their buffers are placed here, on the rows that the grid
# already feeds.

# The flow sources this hook inside a procedure, so the values that the procedures below share are global.
global block site_width row_height

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die_height [[$block getDieArea] yMax]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $blocks]
lassign $blocks south north
set block_height [[$south getMaster] getHeight]

# A buffer goes into the row at (x, y) and is fixed there.
proc place_buffer {name master_name x y} {
  global block site_width row_height
  set x [expr {($x / $site_width) * $site_width}]
  set y [expr {($y / $row_height) * $row_height}]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      set orient [$row getOrient]
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# The buffer's input takes the net, and its output a new net to the given pins.
proc split_net {net buffer pins} {
  set name [$buffer getName]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

proc port_xy {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clk: a buffer at the port, midway between the two clk pins, feeds one buffer a quarter of the way to each
# pin, so that both branches are mirror images.
set clock_net [[$block findBTerm clk] getNet]
set clock_pins [list [$south findITerm clk] [$north findITerm clk]]
lassign [port_xy clk] port_x port_y
set branch [expr {$block_height / 4}]
set feed_x [expr {[[$block getCoreArea] xMin] + 4 * $site_width}]
set root [place_buffer clk_root sg13g2_buf_16 $feed_x [expr {$port_y - $row_height / 2}]]
set trunk [split_net $clock_net $root $clock_pins]
set south_branch [place_buffer clk_south sg13g2_buf_8 $feed_x [expr {$port_y - $branch - $row_height / 2}]]
set north_branch [place_buffer clk_north sg13g2_buf_8 $feed_x [expr {$port_y + $branch - $row_height / 2}]]
split_net $trunk $south_branch [list [lindex $clock_pins 0]]
split_net $trunk $north_branch [list [lindex $clock_pins 1]]

# Ring clock in and out: one buffer at each port, in the row next to the edge
lassign [port_xy ring_in_clk] port_x port_y
set ring_in [place_buffer ring_in_clk_port sg13g2_buf_8 $port_x $row_height]
split_net [[$block findBTerm ring_in_clk] getNet] $ring_in [list [$south findITerm ring_in_clk]]

lassign [port_xy ring_out_clk] port_x port_y
set ring_out [place_buffer ring_out_clk_port sg13g2_buf_8 $port_x [expr {$die_height - 2 * $row_height}]]
set ring_out_net [[$block findBTerm ring_out_clk] getNet]
set block_output [$north findITerm ring_out_clk]
set inner [odb::dbNet_create $block ring_out_clk_block]
$block_output disconnect
$block_output connect $inner
[$ring_out findITerm A] connect $inner
[$ring_out findITerm X] connect $ring_out_net

# Repair must neither resize nor rebuffer the feeds, or the two clk branches would no longer match.
global_connect
foreach buffer [list $root $south_branch $north_branch $ring_in $ring_out] {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $buffer setDoNotTouch 1
}
