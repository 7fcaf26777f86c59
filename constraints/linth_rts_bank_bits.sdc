# Port p always draws from bank p mod 8, so the buffer manager ties the
# three bank bits of each offered buffer, and its view has no arc for them.
# State their values so that the ports count as constant.
for {set port 0} {$port < 16} {incr port} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set index [expr {12 * $port + 9 + $bit}]
    set_case_analysis [expr {(($port % 8) >> $bit) & 1}] [get_pins u_bufmgr/alloc_buf\[$index\]]
  }
}
