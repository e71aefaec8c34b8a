# Placed-design checks for every landing, on the global placement that DBE_CHECK_ODB names
# Run through the flow's 'run' target, so that the flow's own settings and libraries are in the environment.
# The verdict goes to ci_checks.status, which holds "pass" only when every check passed. It was seen to fail
# on global placements with one cell unplaced and no global connection for VDD (cell_placement, supply_pins),
# and with the VDD vias from Metal5 to TopMetal1 removed (power_grid_VDD).
source $::env(SCRIPTS_DIR)/util.tcl

set status_file $::env(RESULTS_DIR)/ci_checks.status
file delete -force $status_file
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DBE_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query in the constraints is recorded, so that one that finds nothing fails the check.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(DBE_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::ci_$command ::$command
}
verdict sdc_queries [expr {[llength $empty_queries] == 0}] \
  [expr {[llength $empty_queries] ? [join $empty_queries "; "] : "every query matches"}]

# Unconstrained endpoints, inputs without delay, unclocked registers and loops
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
verdict check_setup [expr {$setup_report eq ""}] \
  [expr {$setup_report eq "" ? "clean" : [string map {"\n" " | "} $setup_report]}]


# Macro placement
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_placement [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros fixed, inside the core, on grid"}]

# Standard cells
# Global placement leaves cells off the rows and across the edges of macros and keep-outs, and the detailed
# placer legalizes them later, so here every cell need only be placed inside the core. Row, site and overlap
# legality are judged by the whole sign-off run, since CI stops before detailed placement.
set outside {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict cell_placement [expr {$cells > 0 && [llength $outside] == 0}] \
  [expr {[llength $outside] ? "[llength $outside] unplaced or outside the core, first [lindex $outside 0]" : "$cells cells placed inside the core, legalized only later"}]

# Supply pins
# The port and scan buffers that global placement adds get their supply pins from the flow's global connections
# only after detailed placement (supplies.tcl), so the same rules are applied here first. A pin that no rule
# reaches stays open and fails.
set added 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr added
    }
  }
}
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, first [lindex $open_supplies 0]" : "all connected, $added of them by the global connections"}]

# Supply grid
# Standard cells reach the rails only once they sit in rows, so the grid is checked as at the floorplan: its
# shapes connected, and every macro and fixed cell on it.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict power_grid_$net $ok [expr {$ok ? "grid connected, every macro and fixed cell on it" : $message}]
}

if {$failures == 0} {
  set channel [open $status_file w]
  puts $channel pass
  close $channel
}
puts "$failures checks failed"
