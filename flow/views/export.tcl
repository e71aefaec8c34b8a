# Netlist, DEF, SDC and parasitics of dbe for hand-off

set source $::env(VIEWS_SOURCE)
set out $::env(VIEWS_DIR)
read_db $source.odb
set block [ord::get_db_block]

# Netlist and DEF
# Fill, decap and other cells with only supply pins stay out of the netlist, as in the flow's own.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/dbe.v
write_def $out/dbe.def

# Constraints of the abutment models
# The flow's constraints time the functional and the shift paths together, so the abutment models that
# dbe_pair is built and signed off with carry both. The pair's drivers take the place of the flow's, and
# the models must not count a driver into their arcs, so set_driving_cell is left out. The hand-off
# constraints by mode come from constraints.tcl.
set input [open $source.sdc]
set output [open $out/dbe_abutment.sdc w]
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
utl::info FLW 930 "dbe_abutment.sdc written without $dropped set_driving_cell commands"

# Parasitics
# The platform has one set of extraction rules, at nominal RC. The slow and fast corners take its
# capacitances scaled to the kit's maximum and minimum RC spread, 1.12 and 0.88.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach corner {slow typ fast} {
  file delete $out/dbe_$corner.spef
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/dbe_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/dbe_slow.spef
  # adjust_rc scales the extracted values, not the last adjustment.
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $out/dbe_fast.spef
} else {
  utl::warn FLW 931 "[file tail $source].odb has no routed signal net, so no SPEF is written and the timing\
    models use placement estimates"
}

# Run and commit in each file
set written [concat $out/dbe.v $out/dbe.def $out/dbe_abutment.sdc [lsort [glob -nocomplain $out/dbe_*.spef]]]
puts [exec tclsh [file dirname [info script]]/stamp.tcl $::env(VIEWS_RUN) {*}$written]
