# Two-instance check of dbe_pair: model timing of every chained path against flat timing at each corner
#
# Run as 'sta -no_init -exit scripts/two_instance.tcl' with the inputs in the environment (flow/checks.mk sets
# them). CORNER in a path stands for slow, typ or fast. The script runs one sta session per corner and view,
# compares setup and hold slack at every chained endpoint and exits with 1 on any difference over the limit,
# any negative slack, any endpoint found in one view only or any missing input. Without parasitics it passes
# only with TWO_INSTANCE_STANDIN=1, and says so. On the r15 pair with models written from the clock pins it was
# seen to fail at the slow corner with one arc of dbe_slow.lib (clk to ro_out_data[5]) 200 ps slower, with the
# chained input budget at 5.0 ns (negative slack on u_dbe0/fp_in and ro_in_valid in both views), and on the
# abutment models of r15, whose arcs count from the registers and so state no clk arrival behind the pin.

set corners {slow typ fast}
if {[info exists ::env(TWO_INSTANCE_CORNERS)] && $::env(TWO_INSTANCE_CORNERS) ne ""} {
  set corners $::env(TWO_INSTANCE_CORNERS)
}
set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc at_corner {path corner} {
  return [string map [list CORNER $corner] $path]
}

# Chained endpoints: the pair's south inputs into u_dbe0, the abutment into u_dbe1 and the north outputs.
# The ring clock forwarded through both instances clocks u_dbe1's ring registers and leaves on ring_out_clk,
# where its latency is compared as well.
set chained_inputs {ro_in_valid fp_in ring_in_data ring_in_frame}
set chained_outputs {ro_out_valid fp_out ring_out_data ring_out_frame}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend chained_inputs "ro_in_data\[$bit\]"
  lappend chained_outputs "ro_out_data\[$bit\]"
}
set endpoints {}
foreach instance {u_dbe0 u_dbe1} {
  foreach name $chained_inputs {
    lappend endpoints "$instance/$name"
  }
}
set endpoints [concat $endpoints $chained_outputs ring_out_clk]

# Whole check: one child session per corner and view, then the comparison
if {![info exists ::env(TWO_INSTANCE_VIEW)]} {
  set limit [setting TWO_INSTANCE_LIMIT 0.100]
  set standin [expr {[setting TWO_INSTANCE_STANDIN 0] eq "1"}]
  set build [setting TWO_INSTANCE_BUILD $root/build/own-checks/two_instance]
  file mkdir $build
  set sta [auto_execok sta]
  if {$sta eq ""} {
    puts "FAIL two_instance: sta not found"
    exit 1
  }
  set failures 0
  set parasitics 1
  foreach corner $corners {
    foreach view {model flat} {
      set table $build/${view}_$corner.txt
      file delete -force $table
      set ::env(TWO_INSTANCE_VIEW) $view
      set ::env(TWO_INSTANCE_CORNER) $corner
      set ::env(TWO_INSTANCE_TABLE) $table
      set status [catch {exec {*}$sta -no_init -no_splash -threads 1 -exit [info script] \
        > $build/${view}_$corner.log 2>@1} message]
      set log [split [exec cat $build/${view}_$corner.log] \n]
      set lines [lsearch -all -inline $log "two_instance *"]
      foreach line $lines {
        puts $line
      }
      if {[lsearch $log "two_instance $corner $view: no parasitics*"] >= 0} {
        set parasitics 0
      }
      if {$status || ![file exists $table]} {
        puts "FAIL two_instance $corner $view: the session failed, see $build/${view}_$corner.log"
        if {[llength $lines] == 0} {
          puts [join [lrange $log end-4 end] \n]
        }
        incr failures
        continue
      }
      set result($view) {}
      set file [open $table]
      foreach line [split [read $file] \n] {
        if {[llength $line] == 5} {
          dict set result($view) [lindex $line 0] [lrange $line 1 end]
        }
      }
      close $file
    }
    if {![info exists result(model)] || ![info exists result(flat)]} {
      unset -nocomplain result
      continue
    }

    # Setup and hold slack per endpoint, model against flat
    set worst 0.0
    set worst_pin none
    set corner_failures 0
    foreach pin $endpoints {
      set problems {}
      foreach view {model flat} {
        if {![dict exists $result($view) $pin]} {
          lappend problems "not timed in the $view view"
        }
      }
      if {[llength $problems] == 0} {
        lassign [dict get $result(model) $pin] model_setup model_hold model_late model_early
        lassign [dict get $result(flat) $pin] flat_setup flat_hold flat_late flat_early
        set checks [expr {$model_setup eq "clock" ? {late early} : {setup hold}}]
        foreach check $checks {
          set model [set model_$check]
          set flat [set flat_$check]
          if {$model eq "-" || $flat eq "-"} {
            lappend problems "$check unmatched (model $model, flat $flat)"
            continue
          }
          set difference [expr {abs($model - $flat)}]
          if {$difference > $worst} {
            set worst $difference
            set worst_pin "$pin $check"
          }
          set what [expr {$check in {late early} ? "$check latency" : "$check slack"}]
          if {$difference > $limit} {
            lappend problems [format "%s model %.3f ns, flat %.3f ns, %.3f ns apart" $what $model $flat $difference]
          }
          if {$check in {setup hold} && ($model < 0 || $flat < 0)} {
            lappend problems [format "%s slack negative (model %.3f ns, flat %.3f ns)" $check $model $flat]
          }
        }
      }
      if {[llength $problems]} {
        puts "FAIL two_instance $corner $pin: [join $problems {; }]"
        incr corner_failures
      }
    }
    puts [format "two_instance %s: %d chained endpoints, largest difference %.3f ns (%s), %d failing" \
      $corner [llength $endpoints] $worst $worst_pin $corner_failures]
    incr failures $corner_failures
    unset result
  }
  if {!$parasitics} {
    if {$standin} {
      puts "two_instance: stand-in run without parasitics, so this result signs nothing off"
    } else {
      puts "FAIL two_instance: no parasitics, and only a stand-in run (TWO_INSTANCE_STANDIN=1) may go without them"
      incr failures
    }
  }
  puts "[expr {$failures ? "FAIL" : "PASS"}] two_instance: $failures failures, limit $limit ns"
  exit [expr {$failures > 0}]
}

# One corner and view
set corner $::env(TWO_INSTANCE_CORNER)
set view $::env(TWO_INSTANCE_VIEW)
set tag "two_instance $corner $view"

proc give_up {message} {
  global tag
  puts "$tag: FAIL ($message)"
  exit 1
}

proc need {name} {
  set value [setting $name]
  if {$value eq ""} {
    give_up "$name is not set"
  }
  set path [at_corner $value $::corner]
  if {![file exists $path]} {
    give_up "$path is missing"
  }
  return $path
}

# Inputs
set pair_netlist [need TWO_INSTANCE_PAIR_NETLIST]
set sdc [need TWO_INSTANCE_SDC]
set standin [expr {[setting TWO_INSTANCE_STANDIN 0] eq "1"}]
set pair_spef [setting TWO_INSTANCE_PAIR_SPEF]
set dbe_spef [setting TWO_INSTANCE_DBE_SPEF]
if {!$standin || $pair_spef ne "" || $dbe_spef ne ""} {
  set pair_spef [need TWO_INSTANCE_PAIR_SPEF]
  set dbe_spef [need TWO_INSTANCE_DBE_SPEF]
}
if {![info exists ::env(PDK_ROOT)]} {
  give_up "PDK_ROOT is not set"
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# The cells' Liberty is the flow's copy, which the models and sign-off read too. The kit's reference copy
# is a later revision with pin capacitance ranges, about 20 ps apart on the clock tree.
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set"
}
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
if {![file exists $cells]} {
  give_up "$cells is missing"
}

read_liberty $cells
if {$view eq "model"} {
  read_liberty [need TWO_INSTANCE_DBE_LIB]
  read_verilog $pair_netlist
} else {
  set dbe_netlist [need TWO_INSTANCE_DBE_NETLIST]
  set file [open $dbe_netlist]
  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $file]]]
  close $file
  if {[llength $macros] == 0} {
    give_up "no SRAM macros in $dbe_netlist"
  }
  foreach macro $macros {
    set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
    if {![file exists $library]} {
      give_up "$library is missing"
    }
    read_liberty $library
  }
  read_verilog $dbe_netlist
  read_verilog $pair_netlist
}
link_design dbe_pair
foreach instance {u_dbe0 u_dbe1} {
  if {[get_cells -quiet $instance] eq ""} {
    give_up "no instance $instance in $pair_netlist"
  }
}

# Parasitics come before the constraints, whose port budgets count from the mean clock arrival at the
# registers and so need the annotated clock tree.
if {$pair_spef ne ""} {
  read_spef $pair_spef
  if {$view eq "flat"} {
    foreach instance {u_dbe0 u_dbe1} {
      read_spef -path $instance $dbe_spef
    }
  }
  set parasitics "[file tail $pair_spef][expr {$view eq "flat" ? " and [file tail $dbe_spef] in each instance" : ""}]"
} else {
  puts "$tag: no parasitics, stand-in inputs only"
  set parasitics none
}
set ::clock_tree_built 1
read_sdc $sdc

# Budgets against the registers inside the models
# The pair's chained budgets count from the mean clock arrival at the registers. In the model view those are
# the blocks' clk pins, ahead of the clock tree inside, so every delay that counts from a block's clk pin is
# moved by the mean arrival that the model states: the late figure on -max delays, the early one on -min.
if {$view eq "model"} {
  set file [open [need TWO_INSTANCE_DBE_LIB]]
  set text [read $file]
  close $file
  if {![regexp {mean clk arrival is [-0-9.]+ ns after the clk pin, ([-0-9.]+) ns early and ([-0-9.]+) ns late} \
    $text -> early late]} {
    give_up "[file tail [need TWO_INSTANCE_DBE_LIB]] states no mean clk arrival behind its clk pin"
  }
  set written [file join [setting TWO_INSTANCE_BUILD [pwd]] model_$corner.sdc]
  write_sdc -no_timestamp $written
  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  set moved {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*) -reference_pin \[get_pins \{(u_dbe[01]/clk)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> direction delay clock options reference port]} {
      continue
    }
    set flags [regexp -all -inline -- {-(?:rise|fall|clock_fall)\M} $options]
    set bounds [regexp -all -inline -- {-(?:max|min)\M} $options]
    foreach bound [expr {[llength $bounds] ? $bounds : {-max -min}}] {
      set side [expr {$bound eq "-max" ? "late" : "early"}]
      set shift [expr {$direction eq "input" ? [set $side] : -[set $side]}]
      set_${direction}_delay [expr {$delay + $shift}] -clock [get_clocks $clock] {*}$flags $bound \
        -reference_pin [get_pins $reference] [get_ports $port]
      dict lappend moved $port $side
    }
  }
  foreach pin $endpoints {
    set port [file tail $pin]
    if {[string match u_dbe1/* $pin] || ![regexp {^(ro_in_|fp_in|ro_out_|fp_out)} $port]} {
      continue
    }
    if {![dict exists $moved $port] || [lsort -unique [dict get $moved $port]] ne {early late}} {
      give_up "the budget of $port does not count from a block's clk pin"
    }
  }
  puts [format "%s: %d clk budgets moved to the registers, %.3f ns late and %.3f ns early after the clk pins" \
    $tag [dict size $moved] $late $early]
}

# Worst path to a model pin or port, and through the block's port in the flat view
proc worst {pin delay} {
  global view
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
    set where -to
  } else {
    set where [expr {$view eq "model" ? "-to" : "-through"}]
  }
  if {$object eq ""} {
    return {}
  }
  set ends [find_timing_paths $where $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    if {![$end is_unconstrained]} {
      return [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
  return {}
}

set timed 0
set table [open $::env(TWO_INSTANCE_TABLE) w]
foreach pin [lrange $endpoints 0 end-1] {
  set late [worst $pin max]
  set early [worst $pin min]
  if {$late eq "" && $early eq ""} {
    continue
  }
  incr timed
  lassign [expr {$late eq "" ? {- -} : $late}] setup arrival
  lassign [expr {$early eq "" ? {- -} : $early}] hold early_arrival
  puts $table [list $pin $setup $hold $arrival $early_arrival]
}

# Latency of the forwarded ring clock at ring_out_clk, from the clock that captures ring_out_data there
set latency {}
foreach delay {max min} {
  foreach end [find_timing_paths -to [get_ports ring_out_data] -path_delay $delay -group_path_count 1] {
    if {![$end is_unconstrained] && [$end target_clk] ne "NULL" && [sta::get_name [$end target_clk]] eq "ring_out_clk"} {
      lappend latency [sta::time_sta_ui [$end target_clk_delay]]
    }
  }
}
if {[llength $latency] == 2} {
  incr timed
  puts $table [list ring_out_clk clock clock {*}$latency]
}
close $table
puts "$tag: $timed of [llength $endpoints] chained endpoints timed, parasitics $parasitics"
