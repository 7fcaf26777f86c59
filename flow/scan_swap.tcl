source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

proc off_chain {name} {
  foreach pattern $::scan_skip { if {[string match $pattern $name]} { return 1 } }
  return 0
}

# Every flop but the first stage of a synchronizer becomes the scan twin of
# the same drive and threshold. SDFH has the pins of DFFHQN and SE and SI
# besides, which the database can't swap in place, so the twin is made anew
# under the flop's own name.
set swapped 0
set skipped 0
foreach flop [masters_matching {DFFHQNx*_ASAP7_75t_*}] {
  set name [$flop getName]
  if {[off_chain $name]} { incr skipped; continue }

  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
  set nets {}
  foreach term {CLK D QN} { dict set nets $term [[$flop findITerm $term] getNet] }
  $flop rename $name.plain
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $flop
  dict for {term net} $nets { if {$net ne "NULL"} { attach $twin $term $net } }
  attach $twin SE $scan_enable
  incr swapped
}

# A flop with an asynchronous reset has no scan twin in the kit. It takes
# its chain through an AO22 ahead of D instead, which selects SI while
# scan_en is high, and the stitch finds that gate by its name.
foreach flop [masters_matching {DFFASRHQNx*_ASAP7_75t_*}] {
  set name [$flop getName]
  if {[off_chain $name]} { incr skipped; continue }

  if {[$block findNet scan_en_n] eq "NULL"} {
    set inverted [odb::dbNet_create $block scan_en_n]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_en_inverter]
    attach $inverter A $scan_enable
    attach $inverter Y $inverted
  }
  set inverted [$block findNet scan_en_n]

  set data [[$flop findITerm D] getNet]
  set selected [odb::dbNet_create $block ${name}_scan_d]
  set gate [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] ${name}_scan]
  attach $gate A1 $data
  attach $gate A2 $inverted
  attach $gate B2 $scan_enable
  attach $gate Y $selected
  attach $flop D $selected
  incr swapped
}
puts "scan swap: $swapped flops on chains, $skipped left plain"

# Synthesis ties the test enable of the clock gates that it infers. In shift
# every gate must be open, so all of them take scan_en.
set gates 0
foreach gate [masters_matching {ICGx*}] {
  set iterm [$gate findITerm SE]
  if {[$iterm getNet] ne $scan_enable} {
    attach $gate SE $scan_enable
    incr gates
  }
}
puts "scan swap: $gates clock gates moved to scan_en"

# tie cells left without a load
foreach tie [masters_matching {TIELO* TIEHI*}] {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
  }
}

global_connect
save_stage
