# Constraints of dbe in one mode for hand-off, read as sign-off reads them

set out $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
}
read_db $::env(VIEWS_SOURCE).odb

# The port budgets count from the registers' mean clk arrival, which picks a reference register on the
# slow corner's parasitics.
if {[file exists $out/dbe_slow.spef]} {
  read_spef $out/dbe_slow.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  utl::warn FLW 933 "dbe_$mode.sdc picks its reference registers on placement estimates of the wires"
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(VIEWS_SDC)

# The integrator's driving cells take the place of the block's, and the timing models must not count a
# driver into their arcs, so set_driving_cell is left out.
set written [file tempfile written_path dbe_$mode.sdc]
close $written
write_sdc $written_path
set input [open $written_path]
set output [open $out/dbe_$mode.sdc w]
set dropped 0
foreach line [split [read $input] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $written_path
utl::info FLW 934 "dbe_$mode.sdc written from [file tail $::env(VIEWS_SDC)] in mode $mode without $dropped\
  set_driving_cell commands"

puts [exec tclsh [file dirname [info script]]/stamp.tcl $::env(VIEWS_RUN) $out/dbe_$mode.sdc]
