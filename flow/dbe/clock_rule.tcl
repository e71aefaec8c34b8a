# Clock nets at double spacing
# Every clock net whose pins span more than the leaf groups' 80 um is routed at twice the spacing on Metal2
# to Metal5, so that its coupling to the data nets beside it falls. On r18 the rule on all 1,750 clock nets
# cut the worst clock-path slew from 0.347 to 0.218 ns, but the data nets around the many short leaf nets
# detoured and the route stage took 83 minutes. The short nets keep the default rule.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule_span [expr {80 * $dbu}]
create_ndr -name clock_spacing -spacing {Metal2:Metal5 *2}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found || ![[[$iterm getInst] getMaster] isBlock]} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set spaced 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  if {[pin_span $net] > $rule_span} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr spaced
  }
}
utl::info FLW 974 "$spaced of $clock_nets clock nets routed at double spacing"

# Spaced clock wires in the estimates of this stage
# The branch balance must see the spaced trunks as fast as they will be routed, or its pads keep the old
# balance. The capacitance is the fitted clock value less the coupling that the doubled spacing takes away.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -clock -resistance 0.60E-03 -capacitance [expr {$::env(DBE_CLOCK_RULE_CAPACITANCE) * $scale}]
}
