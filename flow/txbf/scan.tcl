source [file dirname [info script]]/read.tcl
read_db $::env(TOP_DIR)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# SDFH has QN only, like the DFFHQN that synthesis maps to, so each flop is replaced
# in place and keeps its nets. The reset synchronizers' flops have an asynchronous
# reset, which no scan flop has, and stay out of the chains. So do the two divider
# registers, which are clocked at the root of the tree, several hundred ps ahead of
# any chain neighbour.
set enable_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      puts "not in a chain: [$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  if {[string match {u_clkrst.half_divided*} $name] || [string match {u_clkrst.qtr_divided*} $name]} {
    puts "not in a chain: $name ($master, clock divider)"
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  lappend flops $scan
}
puts "scan flops: [llength $flops]"
global_connect

# first placement, for the chain order only
global_placement -density 0.6

# clock domains, from the clock unit's net that each flop's clock comes from, through
# any buffers
proc domain_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while 1 {
    if {[regexp {^clk_(core|half|qtr|reg)$} [$net getName] -> domain]} { return $domain }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return unknown }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return unknown }
    set net [[lindex $inputs 0] getNet]
  }
}

set by_domain {}
foreach flop $flops {
  dict lappend by_domain [domain_of $flop] $flop
}
dict for {domain members} $by_domain {
  puts "domain $domain: [llength $members] flops"
}

# order
# Each domain is walked in 10 um columns from west to east, up one column and down
# the next. The domains follow each other as core, reg, qtr, half, so that a chain
# that crosses from one tree to another does so where the functional constraints
# bound the path as well.
set column [expr {10 * [$block getDbUnitsPerMicron]}]
set order {}
foreach domain {core reg qtr half unknown} {
  if {![dict exists $by_domain $domain]} continue
  set keyed {}
  foreach flop [dict get $by_domain $domain] {
    lassign [$flop getLocation] x y
    set band [expr {$x / $column}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $flop]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}

# Ends a chain on no flop whose output feeds a single flop input and nothing else,
# which could be a synchronizer's first stage.
proc feeds_one_flop {flop} {
  set loads {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 0 }
  return [string match {SDF*} [[[[lindex $loads 0] getInst] getMaster] getName]]
}

# Removes a net that only its driver is left on, with the driver and, in turn, the
# nets that fed it: the buffers and the tie cell that held scan_out at 0.
proc prune {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs { prune $input }
}

# stitch
set chains 6
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains - 1}]
  set last $end
  while {$last > $start && [feeds_one_flop [lindex $order $last]]} {
    incr last -1
  }
  if {$last != $end} {
    set moved [lindex $order $last]
    lset order $last [lindex $order $end]
    lset order $end $moved
  }
  set members [lrange $order $start $end]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old ne "NULL"} { prune $old }
  puts "chain $chain: [llength $members] flops"
  set start [expr {$end + 1}]
}

write_db $::env(TOP_DIR)/scan.odb
