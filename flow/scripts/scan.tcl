source [file dirname [info script]]/load.tcl

load_stage 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# rough placement for the chain order
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# chain order
# Flops are taken in bands of rows, west to east and back, and the snake is
# cut into equal chains.
set core [$block getCoreArea]
set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set along [expr {$row % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
  lappend keyed [list [expr {$row * 1000000000 + $along}] $inst]
}
set flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

# old tie-offs
# The RTL ties each scan_out low, and synthesis may put buffers between the
# tie cell and the port. Once the port is taken off, the cells that drove it
# and now drive nothing go, back to the tie cell.
proc remove_tie_off {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitch
# The chain inverts at every flop, since SDFH has QN only. The last QN drives
# the chain's output through a buffer, in place of the RTL's tie-off.
set report [open $build/reports/4_scan.rpt w]
set total [llength $flops]
set start 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[lindex $vts 0]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set input [$block findBTerm "$scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  set output [$block findBTerm "$scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  remove_tie_off $tied
  set out_name "$scan_out\[$chain\]"
  if {[$block findNet $out_name] ne "NULL"} { set out_name "${scan_out}_$chain" }
  set out_net [odb::dbNet_create $block $out_name]
  $output connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "${scan_out}_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [[[lindex [$output getBPins] 0] getBBox] xMin] [$core yMin]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %d: %d flops, %s%s to %s%s, first %s, last %s" $chain [llength $members] \
    $scan_in "\[$chain\]" $scan_out "\[$chain\]" [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report "scan flops $total in $scan_chains chains"
close $report
puts [exec cat $build/reports/4_scan.rpt]

global_connect
write_db $build/4_scan.odb
