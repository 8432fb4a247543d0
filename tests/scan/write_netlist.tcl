set_thread_count 1
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

write_verilog $::env(SCAN_NETLIST)

# chains from the database
# A chain is followed from scan_in[k] through SI pins, and through buffers and
# inverters that repair may have put on a link, to the net of scan_out[k].
proc passes {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
  set inverts [string match INV* [$master getName]]
  foreach pin [$master getMTerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return [list [[[$iterm getInst] findITerm [$pin getName]] getNet] $inverts]
    }
  }
  return ""
}

proc next_links {net inverted output} {
  set links {}
  set found_output 0
  set todo [list [list $net $inverted]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net inverted
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} { set found_output [expr {1 + $inverted}] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list [$iterm getInst] $inverted]
        continue
      }
      set through [passes $iterm]
      if {$through ne ""} {
        lassign $through next inverts
        lappend todo [list $next [expr {$inverted ^ $inverts}]]
      }
    }
  }
  return [list $links $found_output]
}

set report [open $::env(SCAN_REPORT) w]
set failed 0
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output "scan_out\[$chain\]"
  if {$input eq "NULL" || [$block findBTerm $output] eq "NULL"} {
    puts "chain $chain: no ports"
    incr failed
    continue
  }
  set net [$input getNet]
  set flops 0
  set inverters 0
  set seen {}
  set problem ""
  while 1 {
    lassign [next_links $net 0 $output] links found_output
    if {[llength $links] == 0} {
      if {$found_output == 0} { set problem "ends on [expr {$net eq {NULL} ? {no net} : [$net getName]}] away from $output" }
      if {$found_output == 2} { incr inverters }
      break
    }
    if {[llength $links] > 1} {
      set problem "branches on [$net getName] to [llength $links] flops"
      break
    }
    lassign [lindex $links 0] flop inverted
    if {[dict exists $seen [$flop getName]]} {
      set problem "loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    incr flops
    incr inverters $inverted
    set net [[$flop findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "chain $chain: $problem"
    incr failed
    continue
  }
  puts $report "chain $chain flops $flops inverters $inverters"
  puts "chain $chain: $flops flops, $inverters inverters on links"
}
close $report

if {$failed} {
  puts "scan chains: $failed not traced"
  exit 1
}
