# Port nets open for the router's antenna diodes
# The repair steps keep every port net untouchable (repair_cells.tcl), and the antenna repair after detailed
# routing stops with ODB-0373 when it would put a diode on one (r16d, on scan_en). A diode is no delay cell,
# so the nets are opened here, and the ECO marks them again before its own repair.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
