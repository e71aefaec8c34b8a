# Liberty model of dbe at one corner: the hand-off model or the abutment model of dbe_pair
# Each corner and model runs in a session of its own. With several corners loaded, every model would get the
# slow corner's clock-to-output.

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set model $::env(VIEWS_MODEL)
if {$model eq "handoff"} {
  set library dbe_$corner
} elseif {$model eq "abutment"} {
  set library dbe_abutment_$corner
} else {
  utl::error FLW 987 "VIEWS_MODEL is $model, not handoff or abutment"
}
set lib $out/$library.lib
foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
}
read_db $::env(VIEWS_SOURCE).odb

if {[file exists $out/dbe_$corner.spef]} {
  read_spef $out/dbe_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  utl::warn FLW 932 "$library.lib uses placement estimates of the wires"
}

# Constraints of the hand-off model, against the clocks at the pins
# The block's port budgets count from the registers' mean clock arrival, through a reference pin inside the
# block. The hand-off model's arcs count from the clock pins, as those of any hard macro do, so the budgets
# are read here without their reference pins, and the OCV cost of the check arcs below is that of the paths
# inside. The abutment model reads the block's constraints as they are.
# The hand-off model is the functional mode's. The abutment model takes the flow's constraints, which
# also time the shift paths that the pair's chains run through.
if {$model eq "handoff"} {
  set file [open $out/dbe_func.sdc]
  set constraints [read $file]
  close $file
  set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints "" constraints]
  utl::info FLW 986 "dbe_func.sdc read without its $references reference pins"
  set file [file tempfile constraints_path dbe_model.sdc]
  puts $file $constraints
  close $file
  read_sdc $constraints_path
  file delete $constraints_path
} else {
  read_sdc $out/dbe_abutment.sdc
}
set_propagated_clock [all_clocks]

# Mean clk arrival at the registers, stated in the hand-off model
# A level above whose budgets count from the registers inside the block, as the chained ports' budgets do,
# adds it to the clk pin's arrival: the early figure to -min delays and the late one to -max delays. Both
# are those of the register that the block's own constraints take as reference, with the block's derates.
if {$model eq "handoff"} {
  source /opt/signoff/sdc.tcl
  set mean [mean_clock_arrival clk]
  lassign [at_mean_arrival clk] - - - reference
  if {$reference eq ""} {
    utl::error FLW 984 "clk reaches no register of dbe through a propagated tree"
  }
  set vertex [lindex [$reference vertices] 0]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

# OCV and input slew of the check arcs
# write_timing_model leaves out set_timing_derate, which flat timing of an assembly applies to every cell and
# wire inside the block, and it writes each check as one number for an ideal edge at the pin. A neighbour's
# driver gives the pin an edge of 0.1 ns or more, which slows the first cells behind it by tens of ps. So
# each input's setup and hold arcs become tables over the slew at the pin, and each entry takes the slack
# that the derates and that slew cost its worst path here, per capturing clock. In the hand-off model,
# with the budgets counted from the clock pins, that cost holds the derates of the data path and of the
# capturing clock tree only.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    foreach clock {clk ring_in_clk} {
      foreach delay {max min} {
        foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1] {
          if {![$path is_unconstrained]} {
            dict set slacks [get_full_name $port],$clock,$delay [sta::time_sta_ui [$path slack]]
          }
        }
      }
    }
  }
  return $slacks
}
set input_slews {0.0 0.05 0.1 0.2 0.4 0.8 1.6}
set data_inputs [all_inputs -no_clocks]
set derated {}
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  dict for {key slack} [input_slacks] {
    dict lappend derated $key $slack
  }
}
set_input_transition 0.0 $data_inputs
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [input_slacks]
set ocv {}
dict for {key slacks} $derated {
  if {[dict exists $plain $key] && [llength $slacks] == [llength $input_slews]} {
    dict set ocv $key [lmap slack $slacks {expr {[dict get $plain $key] - $slack}}]
  }
}
if {[dict size $ocv] == 0} {
  utl::error FLW 980 "No input of dbe reaches a register"
}

# A clock generated on an output port would be its own related pin in the model. Without it, the forwarded
# clock's arcs start at the master clock's pin.
set forwarded {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach pin [$clock sources] {
      lappend forwarded [get_full_name $pin]
    }
    delete_generated_clock $clock
  }
}

# write_timing_model counts source latency into the arcs, and the chip gives its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $library -cell_name dbe $lib

# Clock arrival of the abutment model
# The pair's chained budgets count from the mean clock arrival at the registers inside the copies, which the
# pair cannot see inside the model. So every clk arc of the abutment model is moved to count from that
# arrival: clock-to-output and hold become shorter and setup longer by the registers' mean latency behind the
# clk pin, taken without derates since the level above derates the model's delays itself. The ring is timed
# against its clock at the pin and keeps its arcs.
set shift {}
if {$model eq "abutment"} {
  source /opt/signoff/sdc.tcl
  set latency [mean_clock_arrival clk]
  set shift {rising_edge -1 setup_rising 1 hold_rising -1 recovery_rising 1 removal_rising -1}
}

# Check arcs over the input slew
# Each setup, hold, recovery and removal arc becomes a table whose entries add the OCV and slew cost of its
# worst path. The delay arcs keep their values but for the shift, since the level above derates them itself.
set check_delay {setup_rising max recovery_rising max hold_rising min removal_rising min}
set tables {cell_rise cell_fall rise_constraint fall_constraint}
set file [open $lib]
set lines [split [read $file] \n]
close $file
set file [open $lib w]
set slew_index [join [lmap slew $input_slews {format %.5f $slew}] ", "]
set pin ""
set related ""
set add 0.0
set slew_adds {}
set table ""
set moved 0
set derated_arcs 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (\w+)} $line -> type]} {
    set add 0.0
    set slew_adds {}
    if {$related eq "clk" && [dict exists $shift $type]} {
      set add [expr {[dict get $shift $type] * $latency}]
    }
    if {[dict exists $check_delay $type] && [dict exists $ocv $pin,$related,[dict get $check_delay $type]]} {
      set slew_adds [lmap cost [dict get $ocv $pin,$related,[dict get $check_delay $type]] {expr {$add + $cost}}]
      incr derated_arcs
    }
  }
  if {[regexp {^\s*(\w+)\(} $line -> group] && $group in $tables} {
    set table $group
    if {[llength $slew_adds] && [regexp {^(\s*)(\w+)\(scalar\) \{$} $line -> indent]} {
      set line "$indent$group\(input_slew\) \{\n$indent  index_1(\"$slew_index\");"
    } elseif {[llength $slew_adds]} {
      utl::error FLW 982 "$library.lib: the $group table of $pin is not a scalar"
    }
  } elseif {[regexp {^\s*(\w+)\(} $line -> group] && $group ni {values index_1 index_2}} {
    set table ""
  }
  if {$table ne "" && [regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head numbers tail]} {
    if {[llength $slew_adds]} {
      set numbers [join [lmap cost $slew_adds {format %.5f [expr {$numbers + $cost}]}] ", "]
      set line "$head$numbers$tail"
    } elseif {$add != 0.0} {
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + $add}]}] ,]
      set line "$head$numbers$tail"
    }
    if {$add != 0.0} {
      incr moved
    }
  }
  puts $file $line
}
close $file
if {$derated_arcs == 0} {
  utl::error FLW 936 "$library.lib has no check arc to derate"
}
if {$model eq "abutment" && $moved == 0} {
  utl::error FLW 988 "$library.lib has no clk arc to move"
}
utl::info FLW 981 "$library.lib: $derated_arcs check arcs carry the OCV of their worst path in the block,\
  over input slews of $slew_index ns"

# Forwarded clocks
# The model gives a forwarded clock a rising-edge and a falling-edge arc, each with one true table (rise
# after rise, fall after fall) and one that is not a delay at all. A level above must carry the clock
# through the block, so the two true tables become one positive-unate combinational arc.
set file [open $lib]
set text [read $file]
close $file
foreach port $forwarded {
  set start [string first "    pin(\"$port\") \{" $text]
  if {$start < 0 || ![regexp -indices -start $start {\n    \}} $text end]} {
    utl::error FLW 937 "$library.lib has no pin $port"
  }
  set last [lindex $end 1]
  set pin [string range $text $start $last]
  set groups {}
  set from [string first "\n      timing() \{" $pin]
  while {$from >= 0} {
    set next [string first "\n      timing() \{" $pin [expr {$from + 1}]]
    set to [expr {$next < 0 ? [string last "\n    \}" $pin] : $next}]
    lappend groups [string range $pin $from [expr {$to - 1}]]
    set from $next
  }
  set rising [lsearch -inline -glob $groups "*timing_type : rising_edge;*"]
  set falling [lsearch -inline -glob $groups "*timing_type : falling_edge;*"]
  if {[llength $groups] != 2 || $rising eq "" || $falling eq ""} {
    utl::error FLW 938 "The forwarded clock $port has no rising and falling arcs in $library.lib"
  }
  regexp {cell_fall\([^)]*\) \{[^\}]*\}} $falling cell_fall
  regexp {fall_transition\([^)]*\) \{[^\}]*\}} $falling fall_transition
  set arc [string map [list "timing_type : rising_edge;" \
    "timing_type : combinational;\n        timing_sense : positive_unate;"] $rising]
  regsub {cell_fall\([^)]*\) \{[^\}]*\}} $arc $cell_fall arc
  regsub {fall_transition\([^)]*\) \{[^\}]*\}} $arc $fall_transition arc
  set pin [string map [list $rising $arc $falling ""] $pin]
  set text "[string range $text 0 [expr {$start - 1}]]$pin[string range $text [expr {$last + 1}] end]"
  utl::info FLW 939 "$library.lib: $port is a combinational arc from its master clock's pin"
}

# Statement of what the model is for and of its clk reference
# The two-instance check reads the hand-off model's figures of the mean clk arrival.
if {$model eq "handoff"} {
  set note [format "Hand-off model for the chip. Arcs count from the clock pins and include the clock trees\
    inside. The registers' mean clk arrival is %.3f ns after the clk pin, %.3f ns early and %.3f ns late\
    with the block's derates." $mean $early $late]
} else {
  set note [format "Abutment model for the flow and sign-off of dbe_pair only, not for the chip. clk arcs\
    count from the mean clock arrival at the registers, %.3f ns after the clk pin." $latency]
}
if {![regsub {comment\s*: "[^"]*";} $text "comment : \"$note\";" text]} {
  utl::error FLW 985 "$library.lib has no library comment"
}
set template "  lu_table_template(input_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$slew_index\");\n  \}\n"
if {![regsub {\n(  lu_table_template\()} $text "\n$template\\1" text]} {
  utl::error FLW 983 "$library.lib has no table template"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
if {$model eq "handoff"} {
  utl::info FLW 935 [format "%s.lib: arcs from the clock pins, registers' mean clk arrival %.3f ns\
    (%.3f early, %.3f late)" $library $mean $early $late]
} else {
  utl::info FLW 935 [format "%s.lib: %d clk tables count from the registers' mean clock arrival, %.3f ns\
    after the clk pin" $library $moved $latency]
}

# Run and commit
puts [exec tclsh [file dirname [info script]]/stamp.tcl $::env(VIEWS_RUN) $lib]
