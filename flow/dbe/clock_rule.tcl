# Clock nets at double spacing
# Clock nets are routed at twice the spacing on Metal2 to Metal5, so that their coupling to the data nets
# beside them falls. DBE_CLOCK_RULE_SPAN chooses the nets: 0 gives the rule to every clock net, a length in
# um only to the nets whose pins span more than that. With DBE_CLOCK_RULE_GATES = 1, the short nets from
# each clock gate to its driver get the rule as well, since the gate cell is the weakest driver of the tree
# and a detour of such a net costs the most slew. On r18 the rule on all 1,750 clock nets cut the worst
# clock-path slew from 0.347 to 0.218 ns, but the route stage took 83 minutes; runs/r19-toward-release-1.1.rst
# records the choice of nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule_span [expr {$::env(DBE_CLOCK_RULE_SPAN) * $dbu}]
set rule_gates [expr {[info exists ::env(DBE_CLOCK_RULE_GATES)] && $::env(DBE_CLOCK_RULE_GATES)}]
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

proc gate_output {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}

set spaced 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  if {$rule_span == 0 || [pin_span $net] > $rule_span || ($rule_gates && [gate_output $net])} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr spaced
  }
}
utl::info FLW 974 "$spaced of $clock_nets clock nets routed at double spacing"

# Spaced clock wires in the estimates of this stage
# With DBE_CLOCK_RULE_CAPACITANCE set, the branch balance takes that clock wire capacitance in place of the
# fitted one (wire_rc.tcl), so that it sees spaced wires as fast as they will be routed. One value serves
# all clock nets, so it fits only where every clock net has the rule.
if {[info exists ::env(DBE_CLOCK_RULE_CAPACITANCE)] && $::env(DBE_CLOCK_RULE_CAPACITANCE) ne ""} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_wire_rc -corner $corner -clock -resistance 0.60E-03 -capacitance [expr {$::env(DBE_CLOCK_RULE_CAPACITANCE) * $scale}]
  }
  utl::info FLW 975 "Clock wires estimated at $::env(DBE_CLOCK_RULE_CAPACITANCE) pF/um"
}
