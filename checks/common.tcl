# Each check appends lines "pass KEY TEXT", "fail KEY TEXT" or "note KEY TEXT"
# to CHECK_RESULTS, and "end" once it has run to its last test. A file
# without that line tells the summary that the check broke off.
set verdict_file [open $::env(CHECK_RESULTS) a]

proc verdict {item passed text} {
  set line "[expr {$passed ? "pass" : "fail"}] $::level.$item [string map {" ," ,} [regsub -all {\s+} [string trim $text] { }]]"
  puts $::verdict_file $line
  flush $::verdict_file
  puts $line
}

proc note {item text} {
  puts $::verdict_file "note $::level.$item $text"
  puts "note $::level.$item $text"
}

proc verdicts_end {} {
  puts $::verdict_file end
  close $::verdict_file
}

# the first few of a list in parentheses, with the count of the rest
proc some {names {shown 5}} {
  if {[llength $names] == 0} { return "" }
  set text [join [lrange $names 0 [expr {$shown - 1}]] ", "]
  if {[llength $names] > $shown} { append text " and [expr {[llength $names] - $shown}] more" }
  return "($text)"
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
