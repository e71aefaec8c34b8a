# Clock trees of the final dbe at every corner and mode, on extracted parasitics
#
# Seen to fail on r15 with DBE_CLOCK_EXTRA_SDC=tests/cases/clock_tree_tight_slew.sdc (clk and ring_in_clk
# over the tightened limit in all six sessions), on a copy of the slow SPEF without the clk port net (1 of
# 2052 tree nets without parasitics), with a SPEF path that does not exist and with DBE_CLOCK_ODB unset.
# Seen to fail on r19c with DBE_CLOCK_EXTRA_SDC=tests/cases/clock_tree_ring_over.sdc (ring_in_clk over the
# insertion and skew limits at slow and typical, and over its slew limit in all six sessions).
# The insertion and skew limits hold for every clock, and clk also has the tighter targets of the current
# release, which are reported as MET or MISSED and do not decide the verdict.

set corners {slow typ fast}
set modes {func shift}
set root [file dirname [file dirname [file normalize [info script]]]]
set script [file normalize [info script]]

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Whole check
# Each corner and mode gets a session of its own, with that corner's Liberty and SPEF alone, because a
# loaded SDC cannot be taken back and one Liberty set per session keeps the corners' delays apart.
if {[setting DBE_CLOCK_CORNER] eq ""} {
  set missed {}
  set short {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(DBE_CLOCK_CORNER) $corner
      set ::env(DBE_CLOCK_MODE) $mode
      set status [catch {exec openroad -no_init -no_splash -threads 4 -exit $script 2>@1} output]
      puts $output
      foreach line [lsearch -all -inline [split $output \n] "* target *: MISSED"] {
        lappend short $line
      }
      set verdict [lsearch -inline [split $output \n] "clock_report $corner $mode: *"]
      if {$status || ![string match "*: PASS*" $verdict]} {
        if {$verdict eq ""} {
          puts "clock_report $corner $mode: FAIL (no verdict, exit status $status)"
        }
        lappend missed "$corner $mode"
      }
    }
  }
  set sessions [expr {[llength $corners] * [llength $modes]}]
  puts "clock_report targets: [llength $short] release targets missed over $sessions sessions"
  if {[llength $missed]} {
    puts "clock_report: FAIL ([llength $missed] of $sessions corner and mode sessions: [join $missed {, }])"
    exit 1
  }
  puts "clock_report: PASS ($sessions corner and mode sessions)"
  exit 0
}

# One corner and mode
set corner $::env(DBE_CLOCK_CORNER)
set mode [setting DBE_CLOCK_MODE]
set tag "clock_report $corner $mode"
set insertion_limit 2.7
set skew_limit 0.6
array set targets {clk {slew 0.30 skew 0.50 insertion 2.45}}

proc give_up {message} {
  puts "$::tag: FAIL ($message)"
  exit 1
}

# Inputs
if {[lsearch $::corners $corner] < 0 || [lsearch $::modes $mode] < 0} {
  give_up "unknown corner or mode"
}
set libraries [setting [string toupper $corner]_LIB_FILES]
if {$libraries eq ""} {
  give_up "no Liberty files for the $corner corner in [string toupper $corner]_LIB_FILES"
}
set odb [setting DBE_CLOCK_ODB]
set spef [string map [list CORNER $corner] [setting DBE_CLOCK_SPEF]]
set sdc $root/constraints/dbe_$mode.sdc
set extra_sdc [setting DBE_CLOCK_EXTRA_SDC]
foreach {what file} [list database $odb parasitics $spef constraints $sdc] {
  if {$file eq ""} {
    give_up "no $what given"
  }
}
foreach file [concat $libraries [list $odb $spef $sdc] $extra_sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

set failed [catch {
  foreach file $libraries {
    read_liberty $file
  }
  read_db $odb
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc
  if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
  }
  read_spef $spef
} message]
if {$failed} {
  give_up "reading the inputs: $message"
}
if {$extra_sdc ne ""} {
  puts "$tag constraints: $sdc, then $extra_sdc"
}

# Clock-path slew limits as loaded
# The timer has no query for a clock's slew limit, so the loaded constraints are written out and the
# limits read back from there. A limit set without -clock_path or -data_path covers both.
array set slew_limit {}
set channel [file tempfile written clock_report.sdc]
close $channel
write_sdc $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written
foreach line $lines {
  if {![string match "set_max_transition *" $line] || [string first -data_path $line] >= 0} {
    continue
  }
  if {![regexp {\[get_clocks \{?([^\]\}]+)\}?\]} $line -> names]} {
    continue
  }
  set value [lsearch -inline -regexp [regexp -all -inline {\S+} $line] {^[0-9]*\.?[0-9]+(e-?[0-9]+)?$}]
  if {$value eq ""} {
    give_up "cannot read the limit in '$line'"
  }
  foreach name $names {
    if {![info exists slew_limit($name)] || $value < $slew_limit($name)} {
      set slew_limit($name) $value
    }
  }
}

# Nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found [0-9]+ (partially )?unannotated drivers} $annotation] != 2} {
  give_up "cannot read the parasitic annotation report"
}
array set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    set unannotated([string trim $line]) 1
  }
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    give_up "the timer has no single pin $name"
  }
  return $pin
}

# Clock network
# The walk goes from the clock's port through buffers and inverters. A cell whose output also carries a
# clock is a clock gate or mux and part of the tree, so the walk goes on through it. Every other load is a
# register or SRAM clock pin, and only those are sinks. Output ports on a tree net are tree pins too.
array set kind {}
proc cell_kind {master} {
  global kind
  if {![info exists kind($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      give_up "no Liberty cell $master"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind($master) repeater
    } else {
      set kind($master) other
    }
  }
  return $kind($master)
}

proc walk {net driver} {
  global sinks tree_pins drivers
  lappend drivers $driver
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend tree_pins [sta::get_port_pin [get_ports [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # Antenna diodes that the router put on a tree net are neither sinks nor tree pins.
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [list [sta_pin $iterm] sram]
      continue
    }
    set kind [cell_kind [[$inst getMaster] getName]]
    set onward {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $output]
      if {$kind eq "repeater" || [llength [get_property $pin clocks]] > 0} {
        lappend onward $output $pin
      }
    }
    if {$kind eq "repeater" || [llength $onward]} {
      # A buffer without a load is a dummy that the tree builder left for balance.
      lappend tree_pins [sta_pin $iterm]
      foreach {output pin} $onward {
        lappend tree_pins $pin
        walk [$output getNet] [get_full_name $pin]
      }
    } else {
      lappend sinks [list [sta_pin $iterm] register]
    }
  }
}

# Limit at a pin: the tightest of the clocks that reach it
proc pin_limit {pin clock} {
  global slew_limit
  set limit ""
  foreach name [concat [list $clock] [lmap object [get_property $pin clocks] {get_name $object}]] {
    if {[info exists slew_limit($name)] && ($limit eq "" || $slew_limit($name) < $limit)} {
      set limit $slew_limit($name)
    }
  }
  return $limit
}

proc report {clock figure verdict text} {
  global tag misses figures
  puts "$tag $clock $figure $text: $verdict"
  incr figures
  if {$verdict eq "FAIL"} {
    incr misses
  }
}

# Release target of a clock's figure
proc target {clock figure value} {
  global tag targets missed_targets
  if {![info exists targets($clock)] || ![dict exists $targets($clock) $figure]} {
    return
  }
  set aim [dict get $targets($clock) $figure]
  set verdict [expr {$value > $aim ? "MISSED" : "MET"}]
  if {$verdict eq "MISSED"} {
    incr missed_targets
  }
  puts [format "%s %s target %s %.3f ns, target %.2f ns: %s" $tag $clock $figure $value $aim $verdict]
}

set misses 0
set figures 0
set missed_targets 0
set nets 0
set failed [catch {
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set sinks {}
    set tree_pins {}
    set drivers {}
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
      give_up "clock $clock has [llength $sources] sources"
    }
    set port [get_full_name $sources]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      give_up "clock $clock does not start at a connected port"
    }
    set port_pin [sta::get_port_pin [get_ports $port]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend tree_pins $port_pin
      walk [$bterm getNet] $port
    } else {
      # A forwarded clock starts at its output port, which is then its whole tree.
      lappend tree_pins $port_pin
    }

    # Parasitics of every tree net
    incr nets [llength $drivers]
    set bare 0
    foreach driver $drivers {
      incr bare [info exists unannotated($driver)]
    }
    if {$bare > 0} {
      report $clock parasitics FAIL "$bare of [llength $drivers] tree nets without parasitics"
    }

    # Insertion delay and skew, from the late arrival of the rising edge at every sink
    set earliest ""
    set latest ""
    set count(register) 0
    set count(sram) 0
    foreach sink $sinks {
      lassign $sink pin type
      incr count($type)
      set time [get_property $pin arrival_max_rise]
      if {$time eq "" || abs($time) > 1e6} {
        give_up "no arrival of $clock at [get_full_name $pin]"
      }
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
    }
    if {$latest eq ""} {
      if {[$bterm getIoType] eq "INPUT"} {
        give_up "clock $clock reaches no register or SRAM"
      }
      set time [get_property $port_pin arrival_max_rise]
      if {$time eq ""} {
        give_up "no arrival of $clock at its port"
      }
      report $clock insertion [expr {$time > $insertion_limit ? "FAIL" : "PASS"}] [format "%.3f ns at port %s,\
        forwarded with no sinks, limit %s ns" $time $port $insertion_limit]
    } else {
      # The walk must find every register and SRAM clock pin that the timer clocks from this clock.
      set timer [llength [all_registers -clock $clock -clock_pins]]
      set found [expr {$count(register) + $count(sram)}]
      if {$found != $timer} {
        report $clock sinks FAIL "$found register and SRAM clock pins in the walk, $timer in the timer"
      }
      set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      report $clock insertion [expr {[lindex $latest 0] > $insertion_limit ? "FAIL" : "PASS"}] \
        [format "%.3f ns at %s, limit %s ns" {*}$latest $insertion_limit]
      report $clock skew [expr {$skew > $skew_limit ? "FAIL" : "PASS"}] [format "%.3f ns, %.3f ns at %s less %.3f\
        ns at %s, over %d register and %d SRAM clock pins, limit %s ns" $skew {*}$latest {*}$earliest \
        $count(register) $count(sram) $skew_limit]
      target $clock insertion [lindex $latest 0]
      target $clock skew $skew
    }

    # Slew at every pin of the tree
    set worst ""
    set over 0
    foreach pin [concat $tree_pins [lmap sink $sinks {lindex $sink 0}]] {
      set slew [get_property $pin slew_max]
      set limit [pin_limit $pin $clock]
      if {$slew eq ""} {
        give_up "no slew at [get_full_name $pin]"
      }
      if {$limit eq ""} {
        give_up "no clock-path slew limit for $clock in the loaded SDC"
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 5} {
          puts [format "%s %s slew %.3f ns at %s over %.3f ns" $tag $clock $slew [get_full_name $pin] $limit]
        }
      }
      if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
        set worst [list $slew $limit [get_full_name $pin]]
      }
    }
    set pins [expr {[llength $tree_pins] + [llength $sinks]}]
    report $clock slew [expr {$over ? "FAIL" : "PASS"}] [format "%.3f ns at %s, limit %.3f ns from the SDC,\
      %d of %d tree pins over" [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] $over $pins]
    target $clock slew [lindex $worst 0]
  }
} message]
if {$failed} {
  give_up "measuring: $message"
}

if {$misses} {
  puts "$tag: FAIL ($misses of $figures figures missed, $nets tree nets)"
  exit 1
}
puts "$tag: PASS ($figures figures, $nets tree nets, all with parasitics; $missed_targets release targets missed)"
exit 0
