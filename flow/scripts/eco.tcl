source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname $::env(FLOW_SETTINGS)]/eco.tcl
source [file dirname [info script]]/scan_hops.tcl
source [file dirname $::env(FLOW_SETTINGS)]/hops.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

load_stage 8_final.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer [lindex $clock_layers end]

# extracted parasitics
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# constraints with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

set report $build/reports/9_eco.rpt
set out [open $report w]
puts $out "before, scan free"
report_slack $out
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# state before
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets {}
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}

# repair
# A net made here has no wire until it is routed (EST-0027), so setup is
# mended by sizing alone and slew is judged on the extracted report below.
# repair_design buffered the rst_n fanout into the half_clk registers, whose
# extracted slew was 51 ps, and the new stage cost half_clk 35 ps once routed.
remove_fillers
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
# clock port nets
# A port net that global route left below the clock layers, untyped, is typed
# as a clock net and routed again. Its loads are connected anew so that the
# incremental global route takes the net up (the core_clk port net ran 57 um on
# M2 along the pin edge, run 12).
set retyped {}
foreach port {core_clk half_clk qtr_clk} {
  set net [[$block findBTerm $port] getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  $net setSigType CLOCK
  dict set retyped [$net getName] 1
}
global_route -start_incremental
dict for {name flag} $retyped {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
set sizing_only {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin $eco_setup_margin {*}$sizing_only -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set hops [pad_scan_hops $hop_pairs $eco_hop_margin $hop_cell $hop_cells]
set hop_added 0
foreach hop $hops { incr hop_added [lindex $hop 3] }
puts [format "eco scan hops: %d padded with %d cells" [llength $hops] $hop_added]
repair_timing -setup -setup_margin $eco_setup_margin {*}$sizing_only -verbose

# legalize new and resized cells
# New cells keep a site free on each side, so that no pin of an untouched
# neighbour loses its access points.
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend fresh [$inst getName] }
}
set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# changed cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { incr added; continue }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized; continue }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
puts "eco cells: $added added, $resized resized, $moved moved"

# cells beside new cells
set rows {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend rows $y $inst
}
set near {}
foreach name $fresh {
  set box [[$block findInst $name] getBBox]
  foreach inst [dict get $rows [$box yMin]] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - 500 || [$other xMin] > [$box xMax] + 500} continue
    dict set near [$inst getName] 1
  }
}

# wires of changed nets
# A net whose pins were added, removed, resized or moved loses its wire and
# is routed again, and so does every net of a cell beside a new one: the
# router stopped with DRT-1231 on such a pin whose net had kept its wire.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $retyped $name]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    continue
  }
  set beside 0
  if {[$net getSigType] ne "CLOCK"} {
    foreach pin $pins {
      if {[dict exists $near [lindex $pin 0]]} { set beside 1; break }
    }
  }
  if {!$beside && [dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco nets: $rerouted to route"

global_route -end_incremental -verbose

# detailed route
# The router can stop with DRT-1231, a pin without an access point, on a net that
# the ECO left alone: u_step.arrived_step[14]/SE, in a try of release 1.1 whose
# route stage had routed globally once more. It is then run once more with every
# signal net's wire destroyed and the guides kept; any other stop ends the stage.
if {[catch {detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set unrouted 0
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted }
  }
  puts "eco detailed route stopped with $message: $unrouted wires destroyed, routed again on the guides"
  detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1
}

# fill
set fillers {}
foreach vt $vts {
  foreach cell $fill_cells { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# outputs
write_db $build/9_eco.odb
write_def $build/eco.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical $build/eco.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

# scan hops on the extracted parasitics, scan still free
set hop_worst {}
foreach hop [scan_hops] {
  if {$hop_worst eq "" || [lindex $hop 3] < [lindex $hop_worst 3]} { set hop_worst $hop }
}
set hop_line [format "scan hops between the clock trees, extracted, scan free: worst %s (%s to %s) %.1f ps at FF" {*}$hop_worst]

# constraints as at sign-off
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set out [open $report a]
puts $out [format "eco cells: %d added, %d resized, %d moved; %d nets routed again" $added $resized $moved $rerouted]
puts $out [format "scan hops between the clock trees: %d padded to %.1f ps at FF with %d cells" [llength $hops] $eco_hop_margin $hop_added]
foreach hop $hops {
  puts $out [format "  %s (%s to %s): %d cells, %.1f ps before extraction" {*}$hop]
}
lassign [count_cells] cells cell_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out [format "cells %d, cell area %.2f um2, utilization %.2f%%" \
  $cells $cell_area [expr {100 * $cell_area / $core_area}]]
puts $out $hop_line
puts $out "after, extracted, scan held"
report_tree $out
report_slack $out
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report

foreach clock $clock_ports {
  report_checks -path_delay max -path_group $clock -scenes slow -format full_clock_expanded -digits 1 >> $report
}

# setup check
foreach clock $clock_ports {
  lassign [clock_slack $clock slow max] setup total
  if {$setup < 0} { error "eco broke setup on $clock: $setup ps" }
}
