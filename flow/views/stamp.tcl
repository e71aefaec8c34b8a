# Run and commit of each view, written at the top of the file
# Run as 'tclsh stamp.tcl RUN FILE...'. A GDS gets them in a text file of its own. The abutment models are not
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

  # A GDS beside its file
  # The GDS must stay byte for byte the one that sign-off checked, since a level above finds the block's
  # sign-off run by its GDS. Run and commit go into a text file next to it.
  if {$kind eq ".gds"} {
    set output [open $path.txt w]
    puts $output "[file tail $path]: dbe hand-off view, $made"
    close $output
    puts "stamp.tcl: [file tail $path].txt written"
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
