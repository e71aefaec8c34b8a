# Placed-design checks for every landing
# Run through the flow's 'run' target, so that the flow's own settings and libraries are in the environment.
# The verdict goes to ci_checks.status, which holds "pass" only when every check passed.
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
read_db $::env(RESULTS_DIR)/3_place.odb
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

set legal [expr {![catch {check_placement -verbose} message]}]
verdict cell_placement $legal [expr {$legal ? "legal" : $message}]

# Supply pins
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, first [lindex $open_supplies 0]" : "all connected"}]

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict power_grid_$net $ok [expr {$ok ? "every instance reaches the grid" : $message}]
}

if {$failures == 0} {
  set channel [open $status_file w]
  puts $channel pass
  close $channel
}
puts "$failures checks failed"
