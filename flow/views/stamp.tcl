# Run and commit of each view, written at the top of the file
# Run as 'tclsh stamp.tcl RUN FILE...'. A GDS carries them in its library name. The abutment models are not
# hand-off views, and their first line says so.

lassign $argv run
set files [lrange $argv 1 end]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

if {$run eq "" || [llength $files] == 0} {
  puts stderr "stamp.tcl: usage: tclsh stamp.tcl RUN FILE..."
  exit 1
}
if {[catch {exec git -C $root rev-parse --short=7 HEAD} commit]} {
  puts stderr "stamp.tcl: no commit found in $root: $commit"
  exit 1
}
set changes [exec git -C $root status --porcelain --untracked-files=no]
set made "run $run, commit $commit[expr {$changes eq "" ? "" : " with uncommitted changes"}]"

foreach path $files {
  if {![file exists $path]} {
    puts stderr "stamp.tcl: $path is missing"
    exit 1
  }
  set kind [file extension $path]

  # Library name of a GDS
  # The name record follows the header and the library's dates, so only the first records are rewritten.
  if {$kind eq ".gds"} {
    set input [open $path rb]
    set head [read $input 4]
    binary scan $head SuSu length type
    set records {}
    while {$type != 0x0206} {
      append records $head [read $input [expr {$length - 4}]]
      if {[string length $records] > 1024 || [eof $input]} {
        puts stderr "stamp.tcl: $path has no library name record"
        exit 1
      }
      set head [read $input 4]
      binary scan $head SuSu length type
    }
    read $input [expr {$length - 4}]
    set name [string map {" " _ , ""} "dbe $made"]
    set padded $name[expr {[string length $name] % 2 ? "\0" : ""}]
    set output [open $path.stamp wb]
    puts -nonewline $output $records[binary format SuSu [expr {[string length $padded] + 4}] 0x0206]$padded
    fcopy $input $output
    close $input
    close $output
    file rename -force $path.stamp $path
    puts "stamp.tcl: [file tail $path] is library $name"
    continue
  }

  # First line of a text view
  switch -- $kind {
    .v - .spef {
      set line "// dbe hand-off view, $made"
    }
    .lib {
      if {[string match dbe_abutment_* [file tail $path]]} {
        set line "/* dbe abutment model for dbe_pair only, not a hand-off view, $made */"
      } else {
        set line "/* dbe hand-off view, $made */"
      }
    }
    .def - .lef - .sdc {
      set line "# dbe hand-off view, $made"
    }
    default {
      puts stderr "stamp.tcl: no comment form for $path"
      exit 1
    }
  }
  set input [open $path rb]
  set first [gets $input]
  if {![regexp {dbe (hand-off view|abutment model for dbe_pair only, not a hand-off view), run } $first]} {
    seek $input 0
  }
  set output [open $path.stamp wb]
  puts $output $line
  fcopy $input $output
  close $input
  close $output
  file rename -force $path.stamp $path
  puts "stamp.tcl: [file tail $path]: $line"
}
