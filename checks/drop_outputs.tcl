# tclsh checks/drop_outputs.tcl IN.v OUT.v TOP PORT..
# The named outputs of TOP become plain wires, so that a port which the
# netlist drives and the RTL ties low is left out of the comparison.
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

set start [string first "module $top" $text]
if {$start < 0} { error "drop_outputs: no module $top in $source" }
set header_end [string first ";" $text $start]

# port list of the module header
set header [string range $text $start $header_end]
foreach port $ports {
  set before $header
  regsub -all "(\[(,\]\\s*)$port\\s*," $header {\1} header
  regsub -all ",\\s*$port\\s*\\)" $header ")" header
  regsub -all "\\(\\s*$port\\s*\\)" $header "()" header
  if {$header eq $before} { error "drop_outputs: $port is not a port of $top" }
}
set text [string replace $text $start $header_end $header]

# declaration in the body
foreach port $ports {
  set count [regsub "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $text "\n\\1wire\\2$port;" text]
  if {$count != 1} { error "drop_outputs: no output declaration of $port in $top" }
}

set file [open $target w]
puts -nonewline $file $text
close $file
