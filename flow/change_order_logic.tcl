# Registers of the two netlists pair by the name of their source, since
# synthesis names a flop after the kind that it inferred, and the change
# can alter that kind.
proc source_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# a function as its value on each input row, the first input in the lowest bit
proc truth_table {function inputs} {
  if {[string first ' $function] >= 0} { error "change order: postfix negation in $function" }
  set expression [string map {* && + || & && | ||} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
  set table ""
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bit 0
    foreach pin $inputs {
      set value($pin) [expr {($row >> $bit) & 1}]
      incr bit
    }
    append table [expr [subst -nocommands -nobackslashes $expression] ? 1 : 0]
  }
  return $table
}

# A cell is a gate when every output is a function of its inputs alone;
# flops, clock gates and macros end a cone.
set cell_functions [dict create]
proc cell_function {master} {
  global cell_functions
  if {[dict exists $cell_functions $master]} { return [dict get $cell_functions $master] }
  set info [dict create kind leaf inputs {} outputs {} clocks {}]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne ""} {
    set inputs {}
    set outputs {}
    set clocks {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_property $pin name]
      switch [get_property $pin direction] {
        input {
          lappend inputs $name
          if {[get_property $pin is_clock]} { lappend clocks $name }
        }
        output { lappend outputs $name [get_property $pin function] }
      }
    }
    set inputs [lsort $inputs]
    dict set info inputs $inputs
    dict set info clocks $clocks
    set gate [expr {[llength $outputs] > 0}]
    foreach {name function} $outputs {
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
      if {$function eq "" || [llength [lmap n $names { if {$n ni $inputs} { set n } else continue }]]} { set gate 0 }
    }
    if {$gate} {
      dict set info kind gate
      foreach {name function} $outputs {
        dict set info outputs $name [truth_table $function $inputs]
      }
    }
  }
  dict set cell_functions $master $info
  return $info
}

# the rows of a gate's output that are 1, as a BLIF cover
set covers [dict create]
proc cover {master output} {
  global covers
  if {[dict exists $covers "$master $output"]} { return [dict get $covers "$master $output"] }
  set info [cell_function $master]
  set table [dict get $info outputs $output]
  set count [llength [dict get $info inputs]]
  set lines {}
  for {set row 0} {$row < [string length $table]} {incr row} {
    if {[string index $table $row] ne "1"} continue
    set line ""
    for {set bit 0} {$bit < $count} {incr bit} { append line [expr {($row >> $bit) & 1}] }
    lappend lines [expr {$count ? "$line 1" : "1"}]
  }
  dict set covers "$master $output" [join $lines \n]
  return [dict get $covers "$master $output"]
}

proc write_network {file model inputs outputs body} {
  set channel [open $file w]
  puts $channel ".model $model"
  puts $channel ".inputs [join [dict keys $inputs] { }]"
  puts $channel ".outputs [join [dict keys $outputs] { }]"
  puts -nonewline $channel $body
  puts $channel ".end"
  close $channel
}

# database

proc db_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# a net's name in the network: an input's own, or the net's number
proc db_name {net} {
  set driver [db_driver $net]
  if {$driver eq ""} { return "undriven:[$net getName]" }
  if {[string match *dbBTerm $driver]} { return "port:[$driver getName]" }
  set inst [$driver getInst]
  if {[dict get [cell_function [[$inst getMaster] getName]] kind] eq "leaf"} {
    return "leaf:[source_name [$inst getName]]:[[$driver getMTerm] getName]"
  }
  return "base/[$net getId]"
}

# the inputs, the nets that registers, macros and ports read, and the gates
proc database_network {} {
  set inputs {}
  set outputs {}
  set body ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [db_name $net]
    if {![string match base/* $name]} { dict set inputs $name 1; continue }
    set driver [db_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set names [lmap input [dict get [cell_function $master] inputs] {
      set input_net [[$inst findITerm $input] getNet]
      expr {$input_net eq "NULL" ? "undriven:open" : [db_name $input_net]}
    }]
    foreach input $names { if {![string match base/* $input]} { dict set inputs $input 1 } }
    append body ".names [join $names { }] $name\n[cover $master [[$driver getMTerm] getName]]\n"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict get [cell_function [[[$iterm getInst] getMaster] getName]] kind] eq "leaf"} {
        dict set outputs $name 1
      }
    }
    if {[llength [$net getBTerms]]} { dict set outputs $name 1 }
  }
  list $inputs $outputs $body
}

# revised netlist: instances, their pins and the driver of each net

proc expand_constant {text} {
  if {![regexp {^(\d+)'([bhd])([0-9a-fA-F_]+)$} $text -> width base digits]} { return [list $text] }
  set digits [string map {_ {}} $digits]
  switch $base {
    b { set bits $digits }
    h { set bits [join [lmap digit [split $digits {}] { format %04b 0x$digit }] {}] }
    d { set bits [format %0${width}b $digits] }
  }
  set bits [string range [string repeat 0 $width]$bits end-[expr {$width - 1}] end]
  return [lmap bit [split $bits {}] { expr {$bit ? "1'b1" : "1'b0"} }]
}

proc expression_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] { lappend bits {*}[expression_bits $part] }
    return $bits
  }
  if {[string index $text 0] eq "\\"} { return [list [string range $text 1 end]] }
  return [expand_constant $text]
}

proc is_input_pin {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  return [expr {$mterm ne "NULL" && [$mterm getIoType] eq "INPUT"}]
}

proc read_revised_netlist {file} {
  global revised_master revised_pins revised_driver revised_ports
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set revised_ports {}
  foreach statement [split $text \;] {
    set statement [string trim [regsub -all {\s+} $statement { }]]
    if {$statement eq "" || [regexp {^(module|endmodule|wire)\M} $statement]} continue
    if {[regexp {^(input|output)( \[(\d+):(\d+)\])? (.*)$} $statement -> direction range high low names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$range eq ""} {
          dict set revised_ports $name $direction
        } else {
          for {set bit $low} {$bit <= $high} {incr bit} { dict set revised_ports $name\[$bit\] $direction }
        }
      }
      continue
    }
    if {![regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name body]} {
      error "change order: can't read the statement: [string range $statement 0 120]"
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "change order: no cell $master for $name" }
    set name [string map {\\ {}} $name]
    set mterms [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] { $mterm getName }]
    set pins {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set bits [expression_bits $expression]
      if {[llength $bits] == 0} continue
      if {$pin in $mterms} {
        dict set pins $pin [lindex $bits 0]
        continue
      }
      set indices [lsort -integer -decreasing [lmap mterm $mterms {
        if {[regexp "^[list $pin]\\\[(\\d+)\\\]\$" $mterm -> index]} { set index } else continue }]]
      foreach index $indices bit $bits { dict set pins $pin\[$index\] $bit }
    }
    set revised_master($name) $master
    set revised_pins($name) $pins
    set info [cell_function $master]
    dict for {pin net} $pins {
      if {[dict exists [dict get $info outputs] $pin] || ([dict get $info kind] eq "leaf" && ![is_input_pin $master $pin])} {
        set revised_driver($net) [list $name $pin]
      }
    }
  }
  dict for {name direction} $revised_ports {
    if {$direction eq "input"} { set revised_driver($name) [list "" $name] }
  }
}

proc revised_name {net} {
  global revised_driver revised_master
  if {$net eq "1'b0" || $net eq "1'b1"} { return "constant[string index $net end]" }
  if {![info exists revised_driver($net)]} { return "undriven:$net" }
  lassign $revised_driver($net) inst pin
  if {$inst eq ""} { return "port:$pin" }
  if {[dict get [cell_function $revised_master($inst)] kind] eq "leaf"} { return "leaf:[source_name $inst]:$pin" }
  return "revised/$net"
}

proc revised_network {} {
  global revised_master revised_pins revised_ports
  set inputs {}
  set outputs {}
  set body ".names constant0\n.names constant1\n1\n"
  foreach inst [array names revised_master] {
    set master $revised_master($inst)
    set info [cell_function $master]
    set pins $revised_pins($inst)
    if {[dict get $info kind] eq "leaf"} {
      dict for {pin net} $pins {
        set name [revised_name $net]
        if {[string match revised/* $name]} { dict set outputs $name 1 } elseif {![string match constant* $name]} { dict set inputs $name 1 }
      }
      continue
    }
    set names [lmap input [dict get $info inputs] {
      expr {[dict exists $pins $input] ? [revised_name [dict get $pins $input]] : "undriven:open"}
    }]
    foreach input $names { if {![string match revised/* $input] && ![string match constant* $input]} { dict set inputs $input 1 } }
    dict for {output table} [dict get $info outputs] {
      if {![dict exists $pins $output]} continue
      append body ".names [join $names { }] [revised_name [dict get $pins $output]]\n[cover $master $output]\n"
    }
  }
  dict for {port direction} $revised_ports {
    set name [revised_name $port]
    if {$direction eq "output" && [string match revised/* $name]} { dict set outputs $name 1 }
  }
  list $inputs $outputs $body
}

# One network of both designs, and of logic over both, with an output for
# each pair of nets to compare, high where the two differ.
proc write_miter {file pairs base revised inputs logic} {
  lassign $base base_inputs base_outputs base_body
  lassign $revised revised_inputs revised_outputs revised_body
  set outputs {}
  set body "$base_body$revised_body$logic"
  foreach pair $pairs {
    lassign $pair output first second
    dict set outputs $output 1
    append body ".names $first $second $output\n10 1\n01 1\n"
  }
  write_network $file miter [dict merge $base_inputs $revised_inputs $inputs] $outputs $body
}

# the outputs that ABC's sweep left constant 0, without inputs
proc read_equal_outputs {file} {
  set channel [open $file]
  set text [string map [list \\\n { }] [read $channel]]
  close $channel
  set equal {}
  foreach {-> name cover} [regexp -all -inline {\.names (\S+)\n((?:[01-]+ ?[01]?\n)*)} $text] {
    if {[string trim $cover] eq ""} { dict set equal $name 1 }
  }
  return $equal
}

# The clock gates between a clock pin and its port, nearest first (the
# database's instances, the revised netlist's enable nets), and the port
# with the polarity of the path.
proc db_gates {net} {
  set gates {}
  set inverted 0
  while 1 {
    set driver [db_driver $net]
    if {$driver eq ""} { return [list $gates none] }
    if {[string match *dbBTerm $driver]} { return [list $gates "[$driver getName] $inverted"] }
    set inst [$driver getInst]
    set info [cell_function [[$inst getMaster] getName]]
    if {[dict get $info kind] eq "gate"} {
      if {[dict get $info outputs [[$driver getMTerm] getName]] eq "10"} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet]
    } else {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    }
  }
}

proc revised_gates {net} {
  global revised_driver revised_master revised_pins
  set gates {}
  set inverted 0
  while 1 {
    if {![info exists revised_driver($net)]} { return [list $gates none] }
    lassign $revised_driver($net) inst pin
    if {$inst eq ""} { return [list $gates "$pin $inverted"] }
    set info [cell_function $revised_master($inst)]
    if {[dict get $info kind] eq "gate"} {
      if {[dict get $info outputs $pin] eq "10"} { set inverted [expr {!$inverted}] }
      set net [dict get $revised_pins($inst) [lindex [dict get $info inputs] 0]]
    } else {
      lappend gates [dict get $revised_pins($inst) ENA]
      set net [dict get $revised_pins($inst) CLK]
    }
  }
}

proc clock_gate {master} { string match ICG* $master }

proc data_pins {master} {
  set info [cell_function $master]
  lmap pin [dict get $info inputs] { if {$pin in [dict get $info clocks] || $pin in {SE SI}} continue; set pin }
}

proc enable_name {gate} { db_name [[$gate findITerm ENA] getNet] }

# A flop's next state: its data where its clock gates let it load, its own
# state elsewhere, so that a register that synthesis gated in one netlist
# and not in the other still matches.
proc next_state {side name data gates} {
  global next_logic next_inputs
  set enables [lmap gate $gates { expr {$side eq "base" ? [enable_name $gate] : [revised_name $gate]} }]
  set output next/$side/$name
  dict set next_inputs leaf:$name:QN 1
  set count [llength $enables]
  append next_logic ".names [join $enables { }] $data leaf:$name:QN $output\n[string repeat 1 $count]1- 1\n"
  for {set i 0} {$i < $count} {incr i} {
    append next_logic "[string repeat - $i]0[string repeat - [expr {$count - $i - 1}]]-0 1\n"
  }
  return $output
}

proc add_pair {output first second} {
  if {$first eq $second} { dict set ::equal $output 1 } else { dict set ::pairs $output [list $first $second] }
}

# Proves the database against the revised netlist, and gives the registers
# and macros that only one has, the register inputs and output ports with
# another function, and the registers on another clock port or polarity.
# Clock gates count through the next state of their registers. Both
# designs go to ABC as one combinational network whose inputs are the
# outputs of registers, clock gates, macros and ports, named alike in both,
# with an output for each pair that is high where the two differ; a pair is
# equal where ABC's sweep leaves that output at 0. FILE is the stem of
# ABC's files.
proc compare_designs {file} {
  global revised_master revised_pins revised_ports pairs equal next_logic next_inputs
  set block [ord::get_db_block]

  set base_registers {}
  set base_inputs {}
  set base_clocks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set info [cell_function $master]
    if {[dict get $info kind] ne "leaf" || [clock_gate $master] || [llength [dict get $info inputs]] == 0} continue
    if {[is_spare $inst]} continue
    set name [source_name [$inst getName]]
    dict set base_registers $name $inst
    foreach pin [data_pins $master] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set base_inputs "$name $pin" $net }
    }
    foreach pin [dict get $info clocks] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set base_clocks $name [db_gates $net] }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    dict set base_inputs "port [$bterm getName]" [$bterm getNet]
  }

  set revised_registers {}
  set revised_inputs {}
  set revised_clocks {}
  foreach name [array names revised_master] {
    set master $revised_master($name)
    set info [cell_function $master]
    if {[dict get $info kind] ne "leaf" || [clock_gate $master]} continue
    set source [source_name $name]
    dict set revised_registers $source $name
    foreach pin [data_pins $master] {
      if {[dict exists $revised_pins($name) $pin]} { dict set revised_inputs "$source $pin" [dict get $revised_pins($name) $pin] }
    }
    foreach pin [dict get $info clocks] { dict set revised_clocks $source [revised_gates [dict get $revised_pins($name) $pin]] }
  }
  dict for {port direction} $revised_ports {
    if {$direction eq "output" && ![string match scan_out* $port]} { dict set revised_inputs "port $port" $port }
  }
  set added [lmap name [dict keys $revised_registers] { if {[dict exists $base_registers $name]} continue; set name }]
  set removed [lmap name [dict keys $base_registers] { if {[dict exists $revised_registers $name]} continue; set name }]

  # flops by next state, macro inputs and ports as they are, and the clock
  # gates in front of each register
  set pairs {}
  set equal {}
  set next_logic ""
  set next_inputs {}
  dict for {key net} $revised_inputs {
    if {![dict exists $base_inputs $key]} continue
    lassign $key name pin
    set base_name [db_name [dict get $base_inputs $key]]
    set revised_name [revised_name $net]
    if {$name ne "port" && $pin eq "D"} {
      set base_name [next_state base $name $base_name [lindex [dict get $base_clocks $name] 0]]
      set revised_name [next_state revised $name $revised_name [lindex [dict get $revised_clocks $name] 0]]
    }
    add_pair "input:[string map {{ } :} $key]" $base_name $revised_name
  }

  set trivial [dict size $equal]
  write_miter $file.miter.blif [dict values [dict map {output pair} $pairs { list $output {*}$pair }]] \
    [database_network] [revised_network] $next_inputs $next_logic
  exec yosys-abc -c "read_blif $file.miter.blif; strash; &get -n; &fraig -x; &put; write_blif $file.swept.blif" > $file.abc.log
  set equal [dict merge $equal [read_equal_outputs $file.swept.blif]]

  set changed_inputs [lmap key [dict keys $revised_inputs] {
    if {[dict exists $equal "input:[string map {{ } :} $key]"]} continue
    set key
  }]
  set changed_clocks [lmap name [dict keys $revised_clocks] {
    if {![dict exists $base_clocks $name] || [lindex [dict get $base_clocks $name] 1] eq [lindex [dict get $revised_clocks $name] 1]} continue
    set name
  }]
  puts "change order: [dict size $equal] of [expr {[dict size $pairs] + $trivial}] register inputs and ports equal"
  list $added $removed $changed_inputs $changed_clocks
}

# The revised netlist as the base should become: registers and clock gates
# under the names that the base gives them, scan flops on the base's chains
# and clock gates with their test enable, so that only the change order
# differs.

# where a net comes from through buffers and inverters: the driving
# instance or port, and whether the net is its complement
proc chain_source {net} {
  set inverted 0
  while 1 {
    set driver [db_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm $driver]} { return [list port [$driver getName] $inverted] }
    set inst [$driver getInst]
    set info [cell_function [[$inst getMaster] getName]]
    set table ""
    if {[dict get $info kind] eq "gate"} { set table [dict get $info outputs [[$driver getMTerm] getName]] }
    if {$table ni {01 10}} { return [list cell [source_name [$inst getName]] $inverted] }
    if {$table eq "10"} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet]
  }
}

# the registers behind a clock net, through the buffers of its tree
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set info [cell_function [[$inst getMaster] getName]]
    if {[dict get $info kind] eq "leaf"} { lappend sinks $inst; continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[gated_sinks [$output getNet]] }
    }
  }
  return $sinks
}

# A base net's logic as lines of the revised netlist, back to registers and
# ports, whose nets there it reads; gives the net's name there.
set cone_lines {}
set cone_nets {}
proc base_cone {net revised_by_source} {
  global cone_lines cone_nets revised_pins
  set name base_net_[$net getId]
  if {$name in $cone_nets} { return $name }
  set driver [db_driver $net]
  if {$driver eq ""} { error "undriven" }
  if {[string match *dbBTerm $driver]} { return [$driver getName] }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict get [cell_function $master] kind] eq "leaf"} {
    set revised [dict get $revised_by_source [source_name [$inst getName]]]
    return [dict get $revised_pins($revised) [[$driver getMTerm] getName]]
  }
  set connections {}
  foreach input [dict get [cell_function $master] inputs] {
    lappend connections ".$input\([verilog_net [base_cone [[$inst findITerm $input] getNet] $revised_by_source]]\)"
  }
  lappend connections ".[[$driver getMTerm] getName]\($name\)"
  lappend cone_nets $name
  lappend cone_lines "  $master [verilog_name base_cell_[$inst getId]]([join $connections {, }]);"
  return $name
}

# spare cells, which no netlist of the design holds
proc is_spare {inst} { string match spare_* [$inst getName] }
proc spare_cells {} { lmap inst [[ord::get_db_block] getInsts] { if {[is_spare $inst]} { set inst } else continue } }

proc verilog_name {name} { return "\\[string map {\\ {}} $name] " }

proc write_target_netlist {file} {
  global revised_master revised_pins revised_ports
  set block [ord::get_db_block]

  # base names of registers and macros, and the scan input of each
  set base_names {}
  set previous {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get [cell_function $master] kind] ne "leaf"} continue
    dict set base_names [source_name [$inst getName]] [$inst getName]
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} { dict set previous [source_name [$inst getName]] [chain_source [$si getNet]] }
  }
  # a revised clock gate takes the name of the base gate in front of its
  # first register that the base has
  set clock_loads {}
  foreach name [array names revised_master] {
    if {[dict exists $revised_pins($name) CLK] && [string match DFF* $revised_master($name)]} {
      dict lappend clock_loads [dict get $revised_pins($name) CLK] [source_name $name]
    }
  }
  set gate_names {}
  foreach name [array names revised_master] {
    if {![string match ICG* $revised_master($name)] || ![dict exists $revised_pins($name) GCLK]} continue
    set gated [dict get $revised_pins($name) GCLK]
    if {![dict exists $clock_loads $gated]} continue
    foreach sink [dict get $clock_loads $gated] {
      if {![dict exists $base_names $sink]} continue
      set gate [lindex [db_gates [[[$block findInst [dict get $base_names $sink]] findITerm CLK] getNet]] 0 0]
      if {$gate ne ""} { dict set gate_names $name [$gate getName] }
      break
    }
  }

  # A base clock gate whose registers the revised netlist all loads through
  # their data inputs stays, with its enable logic copied from the base, so
  # that the clock tree keeps its gates and sinks. The registers hold their
  # value anyway where the gate is shut.
  set revised_by_source {}
  foreach name [array names revised_master] { dict set revised_by_source [source_name $name] $name }
  set kept_lines {}
  set clock_overrides {}
  foreach inst [masters_matching ICG*] {
    if {[$inst getName] in [dict values $gate_names]} continue
    set sinks {}
    foreach sink [gated_sinks [[$inst findITerm GCLK] getNet]] {
      set source [source_name [$sink getName]]
      if {![dict exists $revised_by_source $source]} { set sinks {}; break }
      set revised [dict get $revised_by_source $source]
      if {![dict exists $revised_pins($revised) CLK] || [llength [lindex [revised_gates [dict get $revised_pins($revised) CLK]] 0]]} { set sinks {}; break }
      lappend sinks $revised
    }
    if {[llength $sinks] == 0} continue
    set saved [list $::cone_lines $::cone_nets]
    if {[catch {base_cone [[$inst findITerm ENA] getNet] $revised_by_source} enable]} {
      lassign $saved ::cone_lines ::cone_nets
      continue
    }
    set gated kept_clock_[$inst getId]
    lappend kept_lines "  [[$inst getMaster] getName] [verilog_name [$inst getName]](.CLK([verilog_net [dict get $revised_pins([lindex $sinks 0]) CLK]]),\
      .ENA([verilog_net $enable]), .SE(scan_en), .GCLK($gated));"
    foreach sink $sinks { dict set clock_overrides $sink $gated }
  }

  # the revised drivers of the scan outputs, and ties that only held scan
  # outputs or test enables low, go
  set dropped {}
  foreach name [array names revised_master] {
    dict for {pin net} $revised_pins($name) {
      if {[string match scan_out* $net] && ![is_input_pin $revised_master($name) $pin]} { dict set dropped $name 1 }
    }
  }
  set readers {}
  foreach name [array names revised_master] {
    if {[dict exists $dropped $name]} continue
    dict for {pin net} $revised_pins($name) {
      if {[is_input_pin $revised_master($name) $pin] && !([string match ICG* $revised_master($name)] && $pin eq "SE")} { dict incr readers $net }
    }
  }
  dict for {port direction} $revised_ports { if {$direction eq "output" && ![string match scan_out* $port]} { dict incr readers $port } }

  # QN nets of the revised flops by source name
  set outputs {}
  foreach name [array names revised_master] {
    if {[string match DFF* $revised_master($name)] && [dict exists $revised_pins($name) QN]} {
      dict set outputs [source_name $name] [dict get $revised_pins($name) QN]
    }
  }

  # spare flops pass their chains on like any other
  foreach inst [spare_cells] {
    set qn [$inst findITerm QN]
    if {$qn ne "NULL" && [$qn getNet] ne "NULL"} { dict set outputs [source_name [$inst getName]] [[$qn getNet] getName] }
  }

  set lines {}
  set nets {}
  set chain_inverters 0
  foreach name [array names revised_master] {
    set master $revised_master($name)
    set pins $revised_pins($name)
    set source [source_name $name]
    set instance [expr {[dict exists $base_names $source] ? [dict get $base_names $source] : $name}]
    if {[dict exists $gate_names $name]} { set instance [dict get $gate_names $name] }
    if {[dict exists $dropped $name] || ([string match TIE* $master] && ![dict exists $readers [lindex [dict values $pins] 0]])} continue
    if {[dict exists $clock_overrides $name]} { dict set pins CLK [dict get $clock_overrides $name] }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      set master SDFHx${drive}_ASAP7_75t_$vt
      dict set pins SE scan_en
      if {[dict exists $previous $source]} {
        lassign [dict get $previous $source] kind from inverted
        set chain_net ""
        if {$kind eq "port"} { set chain_net $from } elseif {[dict exists $outputs $from]} { set chain_net [dict get $outputs $from] }
        if {$chain_net ne "" && $inverted} {
          incr chain_inverters
          lappend lines "  INVx1_ASAP7_75t_R [verilog_name chain_inverter_$chain_inverters]\(.A([verilog_net $chain_net]), .Y(chain_$chain_inverters)\);"
          set chain_net chain_$chain_inverters
          dict set nets $chain_net 1
        }
        if {$chain_net ne ""} { dict set pins SI $chain_net }
      }
    } elseif {[string match ICG* $master]} {
      dict set pins SE scan_en
    }
    # bus pins of macros go back into concatenations
    set connections {}
    set buses {}
    dict for {pin net} $pins {
      dict set nets $net 1
      if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus index]} { dict set buses $bus $index $net } else { lappend connections ".$pin\([verilog_net $net]\)" }
    }
    dict for {bus bits} $buses {
      set order [lsort -integer -decreasing [dict keys $bits]]
      lappend connections ".$bus\(\{[join [lmap index $order { verilog_net [dict get $bits $index] }] {, }]\})"
    }
    lappend lines "  $master [verilog_name $instance]([join $connections {, }]);"
  }

  # Spare cells stay as placed, on their tie nets, the ungated clock and
  # their chains, since the revised netlist has none of them.
  foreach inst [spare_cells] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
      set net [[$iterm getNet] getName]
      switch $pin {
        CLK { set net $::spare_clock }
        SE { set net scan_en }
        SI {
          lassign [dict get $previous [source_name [$inst getName]]] kind from inverted
          if {$kind eq "port"} { set net $from } elseif {[dict exists $outputs $from] && !$inverted} { set net [dict get $outputs $from] } else {
            error "change order: the chain into [$inst getName] comes from $kind $from"
          }
        }
      }
      dict set nets $net 1
      lappend connections ".$pin\([verilog_net $net]\)"
    }
    lappend lines "  [[$inst getMaster] getName] [verilog_name [$inst getName]]([join $connections {, }]);"
  }

  lappend lines {*}$kept_lines {*}$::cone_lines
  foreach net [concat [dict values $clock_overrides] $::cone_nets] { dict set nets $net 1 }

  # chain ends: each scan output takes the flop that ends its chain in the base
  set ports {}
  set indices {}
  dict for {port direction} $revised_ports {
    regexp {^(\w+)(\[(\d+)\])?$} $port -> base_port - index
    dict set ports $base_port $direction
    if {$index ne ""} { dict lappend indices $base_port $index }
    if {![string match scan_out* $port]} continue
    lassign [chain_source [[$block findBTerm $port] getNet]] kind from inverted
    if {$kind eq "cell" && [dict exists $outputs $from]} {
      set cell [expr {$inverted ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      lappend lines "  $cell [verilog_name chain_end_$index]\(.A([verilog_net [dict get $outputs $from]]), .Y([verilog_net $port])\);"
    } else {
      error "change order: the base's $port comes from $kind $from"
    }
  }

  set channel [open $file w]
  puts $channel "module [[ord::get_db_block] getName]([join [dict keys $ports] {, }]);"
  dict for {port direction} $ports {
    set range ""
    if {[dict exists $indices $port]} {
      set bits [lsort -integer [dict get $indices $port]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $channel "  $direction $range$port;"
  }
  foreach net [dict keys $nets] {
    if {![dict exists $revised_ports $net] && ![string match 1'b* $net]} { puts $channel "  wire [verilog_net $net];" }
  }
  puts $channel [join $lines \n]
  puts $channel endmodule
  close $channel
}

proc verilog_net {net} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$} $net] || [string match 1'b* $net]} { return $net }
  return "\\$net "
}
