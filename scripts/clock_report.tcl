# Clock insertion delay, skew, slew and fanout of dbe at each corner and mode
#
# Run in the flow's environment, after sourcing the vars.sh that ORFS writes for the variant, as
# 'openroad -exit scripts/clock_report.tcl'. DBE_CLOCK_ODB names the database and DBE_CLOCK_SPEF its
# parasitics, with CORNER in the path standing for the corner's name. Only DBE_CLOCK_ESTIMATE=1 lets a trial
# run estimate them from placement instead. The script runs itself once per corner and mode, each in a session
# with that corner's Liberty alone, prints one line per corner, mode and clock, and exits with status 1 on any
# figure over its limit or any figure that cannot be measured. Sinks are register and SRAM clock pins. Clock
# gates and muxes are part of the tree, and their pins' arrival is printed for information. Where the mode's
# SDC sets set_max_transition -clock_path, the slew at every pin of the tree is judged against it at every
# corner. It was seen to fail on the clock tree stage's database with DBE_CLOCK_SKEW_LIMIT=0.1, with an
# SDC copy that limits clock-path transitions to 0.1 ns, without parasitics and on a missing database.

set corners {slow typ fast}
set modes {func shift}
foreach {name list} {DBE_CLOCK_CORNERS corners DBE_CLOCK_MODES modes} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $list $::env($name)
  }
}
set clocks {clk ring_in_clk}
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc(func) $root/constraints/dbe_func.sdc
set sdc(shift) $root/constraints/dbe_shift.sdc
foreach mode $modes {
  set name DBE_CLOCK_SDC_[string toupper $mode]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set sdc($mode) $::env($name)
  }
}

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Whole report: one child session per corner and mode
if {![info exists ::env(DBE_CLOCK_CORNER)]} {
  set failures 0
  foreach corner $corners {
    foreach mode $modes {
      set ::env(DBE_CLOCK_CORNER) $corner
      set ::env(DBE_CLOCK_MODE) $mode
      set threads [limit NUM_CORES 4]
      set status [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} output]
      set lines [lsearch -all -inline [split $output \n] "clock_report *"]
      foreach line $lines {
        puts $line
      }
      if {$status || [llength $lines] < [llength $clocks]} {
        if {[llength $lines] == 0} {
          puts "clock_report $corner $mode: FAIL (no result)"
          puts [join [lrange [split $output \n] end-5 end] \n]
        }
        incr failures
      }
    }
  }
  puts "clock_report: [expr {$failures ? "FAIL" : "PASS"}] ($failures of\
    [expr {[llength $corners] * [llength $modes]}] corner and mode sessions failed)"
  exit [expr {$failures > 0}]
}

# One corner and mode
set corner $::env(DBE_CLOCK_CORNER)
set mode $::env(DBE_CLOCK_MODE)
set tag "clock_report $corner $mode"
set insertion_limit [limit DBE_CLOCK_INSERTION_LIMIT 2.7]
set skew_limit [limit DBE_CLOCK_SKEW_LIMIT 0.6]
set slew_limit [limit DBE_CLOCK_SLEW_LIMIT 0.150]
set slew_corner typ
set fanout_limit 8

proc give_up {message} {
  global tag
  puts "$tag: FAIL ($message)"
  exit 1
}

# Inputs
set libraries [limit [string toupper $corner]_LIB_FILES ""]
if {$libraries eq ""} {
  give_up "no Liberty files for the $corner corner"
}
set odb [limit DBE_CLOCK_ODB ""]
if {$odb eq "" || ![file exists $odb]} {
  give_up "database '$odb' is missing"
}
foreach file [concat $libraries [list $sdc($mode)]] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

foreach file $libraries {
  read_liberty $file
}
read_db $odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc($mode)
set spef [limit DBE_CLOCK_SPEF ""]
if {$spef ne ""} {
  set spef [string map [list CORNER $corner] $spef]
  if {![file exists $spef]} {
    give_up "$spef is missing"
  }
  read_spef $spef
  set parasitics extracted
} elseif {[limit DBE_CLOCK_ESTIMATE 0] eq "1"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
} else {
  give_up "no parasitics: DBE_CLOCK_SPEF is not set"
}

# Clock-path transition limit of the mode's SDC, if it sets one
# The value is read from the file's text, so it must be a number there, not a variable.
set transition_limit ""
set file [open $sdc($mode)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[string match "#*" $line] || ![string match "set_max_transition*" $line] || [string first -clock_path $line] < 0} {
    continue
  }
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    close $file
    give_up "cannot read the value of '$line' in $sdc($mode)"
  }
  set transition_limit [expr {$transition_limit eq "" ? $value : min($transition_limit, $value)}]
}
close $file

# Clock network
# The walk goes from the clock's port through buffers and inverters. A cell whose output also carries the
# clock is a clock gate or mux, part of the tree: the walk goes on through it. Every other load is a register
# or SRAM clock pin, and only those are sinks.
array set kind {}
proc cell_kind {master} {
  global kind
  if {![info exists kind($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} {
      set kind($master) sink
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind($master) repeater
    } else {
      set kind($master) other
    }
  }
  return $kind($master)
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc walk {net} {
  global sinks tree_pins gates widest
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # Antenna diodes that the router put on a tree net are neither sinks nor fanout.
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    incr loads
    set kind [cell_kind [[$inst getMaster] getName]]
    set onward ""
    set driven ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin [sta_pin $output]
        if {$kind eq "repeater" || ($kind eq "other" && [llength [get_property $pin clocks]] > 0)} {
          set onward [$output getNet]
          set driven $output
        }
      }
    }
    if {$kind eq "repeater"} {
      # A buffer without a load is a dummy that the tree builder left for balance.
      lappend tree_pins $iterm
      if {$onward ne ""} {
        lappend tree_pins $driven
        walk $onward
      }
    } elseif {$onward ne ""} {
      lappend tree_pins $iterm $driven
      lappend gates $iterm
      walk $onward
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sinks [list $iterm sram]
    } else {
      lappend sinks [list $iterm register]
    }
  }
  set widest [expr {max($widest, $loads)}]
}

set failures 0
foreach clock $clocks {
  set failed {}
  set object [get_clocks -quiet $clock]
  if {$object eq ""} {
    give_up "no clock $clock in $sdc($mode)"
  }
  set sinks {}
  set tree_pins {}
  set gates {}
  set widest 0
  foreach source [get_property $object sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      give_up "clock $clock has no port net"
    }
    walk [$bterm getNet]
  }

  # Arrivals at the sinks and slews on the whole tree
  set earliest ""
  set latest ""
  set slowest 0.0
  set slowest_pin none
  set count(register) 0
  set count(sram) 0
  set unmeasured 0
  foreach sink $sinks {
    lassign $sink iterm type
    incr count($type)
    set time [get_property [sta_pin $iterm] arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
      incr unmeasured
      continue
    }
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }

  # Clock gate and mux inputs, for information
  set gate_times {}
  foreach iterm $gates {
    set time [get_property [sta_pin $iterm] arrival_max_rise]
    if {$time ne "" && abs($time) < 1e6} {
      lappend gate_times $time
    }
  }

  # Slew at every pin of the tree and at every sink
  set over 0
  set unread 0
  foreach iterm [concat $tree_pins [lmap sink $sinks {lindex $sink 0}]] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew eq ""} {
      incr unread
      continue
    }
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name [sta_pin $iterm]]
    }
    if {$transition_limit ne "" && $slew > $transition_limit} {
      incr over
      if {$over <= 5} {
        puts [format "%s %s: slew %.3f ns at %s over the SDC's clock-path limit %.3f ns" $tag $clock $slew \
          [get_full_name [sta_pin $iterm]] $transition_limit]
      }
    }
  }

  # The walk must find every register that the timer clocks from this clock.
  set registers [llength [all_registers -clock $clock -clock_pins]]
  if {$registers != $count(register) + $count(sram)} {
    set found [expr {$count(register) + $count(sram)}]
    lappend failed "walk found $found register and SRAM pins, the timer $registers"
  }
  if {$unmeasured > 0 || $latest eq ""} {
    lappend failed "$unmeasured sinks without an arrival"
    set earliest 0.0
    set latest 0.0
  }
  set skew [expr {$latest - $earliest}]
  if {$latest > $insertion_limit} {
    lappend failed "insertion over $insertion_limit"
  }
  if {$skew > $skew_limit} {
    lappend failed "skew over $skew_limit"
  }
  if {$corner eq $slew_corner && $slowest > $slew_limit} {
    lappend failed "slew over $slew_limit"
  }
  if {$transition_limit ne "" && ($over > 0 || $unread > 0)} {
    lappend failed "$over tree pins over the clock-path transition $transition_limit, $unread unread"
  }
  if {$widest > $fanout_limit} {
    lappend failed "fanout over $fanout_limit"
  }
  set gate_range "none"
  if {[llength $gate_times]} {
    set gate_range [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
  }
  set transition [expr {$transition_limit eq "" ? "no clock-path limit in the SDC" : "clock-path limit $transition_limit ns"}]
  set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]
  puts [format "%s %s: insertion %.3f to %.3f ns, skew %.3f ns over %d registers and %d SRAM pins,\
    %d gate and mux pins at %s, slew %.3f ns (%s, %s), fanout %d, %s parasitics: %s" $tag $clock $earliest \
    $latest $skew $count(register) $count(sram) [llength $gates] $gate_range $slowest $slowest_pin $transition \
    $widest $parasitics $verdict]
  incr failures [llength $failed]
}
exit [expr {$failures > 0}]
