# tclsh checks/summary.tcl RESULTS PENDING
# Rows of PENDING whose key has a colon are signoff's, which its own runs
# judge, so only the project's keys are read here.
lassign $argv results pending_file

set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} { dict set pending $key [string trim [string range $line [string length $key] end]] }
  }
  close $channel
}

set passed 0
set failed 0
set unlisted 0
set used {}
foreach file [lsort [glob -nocomplain -directory $results *.txt]] {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    lappend lines "fail [file rootname [file tail $file]] the check wrote no last line"
  }
  foreach line $lines {
    set word [lindex [split $line] 0]
    set key [lindex [split $line] 1]
    if {$word eq "pass"} {
      incr passed
    } elseif {$word eq "fail"} {
      incr failed
      set listed ""
      dict for {pattern text} $pending {
        if {[string match $pattern $key]} {
          set listed "$pattern: $text"
          dict set used $pattern 1
          break
        }
      }
      if {$listed eq ""} {
        incr unlisted
        puts $line
      } else {
        puts "$line (pending, $listed)"
      }
    } elseif {$word eq "note"} {
      puts $line
    }
  }
}
dict for {pattern text} $pending {
  if {![dict exists $used $pattern]} { puts "note pending row $pattern covers nothing that failed" }
}
if {$unlisted} { puts "$unlisted failures are not in $pending_file" }
puts "$passed passed, $failed failed"
exit [expr {$unlisted > 0}]
