source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/scan_hops.tcl
source [file dirname $::env(FLOW_SETTINGS)]/hops.tcl

load_stage 6_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer [lindex $clock_layers end]
estimate_parasitics -placement

# constraints with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# clock port nets
# The nets from the clock pins to the first tree buffer are typed as clock nets,
# so that global route keeps them on the clock layers. Untyped, the core_clk
# port net ran 57 um on M2 along the pin edge (run 12).
foreach port {core_clk half_clk qtr_clk} {
  [[$block findBTerm $port] getNet] setSigType CLOCK
}

# global route
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
pin_access
global_route -verbose -congestion_report_file $build/reports/7_congestion_map.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# drivers of the clock nets before the repairs
set clock_masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_masters [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }
  }
}

# repair on routed parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set hops [pad_scan_hops $hop_pairs $route_hop_margin $hop_cell $hop_cells]
set hop_cells_added 0
foreach hop $hops { incr hop_cells_added [lindex $hop 3] }
puts [format "route scan hops: %d padded to %.1f ps with %d cells" [llength $hops] $route_hop_margin $hop_cells_added]

# The tree's cells are held through the legalization, since the incremental
# global route that follows routes a net whose cells moved again on the signal
# layers. Free, the root buffer of core_clk was flipped, its input pin moved
# 0.77 um, and the pin net ran 57 um on M2 (run 12); with the pin nets' buffers
# alone held, clknet_4_7_0_core_clk, between tree buffers, took 17.5 um of M2
# and M3 (release 1.1). Every driver of a clock net, unless a repair resized it,
# stands FIRM while the detailed placer runs.
set held {}
dict for {name master} $clock_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "route legalization: [llength $held] of [dict size $clock_masters] clock net drivers held"
global_route -start_incremental
detailed_placement
check_placement -verbose
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental -verbose

# The incremental route reroutes a third of the nets, and with every clock cell
# held it still took one net between tree buffers onto the signal layers
# (clknet_4_5_0_core_clk, 13.1 um of M2 and M3 guides, partition run 20), so the
# whole block is routed again with each net class on its own layers.
global_route -verbose
estimate_parasitics -global_routing

# clock pin net layers
foreach port {core_clk half_clk qtr_clk} {
  set net [[$block findBTerm $port] getNet]
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set layers [lmap {layer length} [lsort -stride 2 $lengths] { format "%s %.1f um" $layer [ord::dbu_to_microns $length] }]
  puts "route clock pin net [$net getName]: [llength $held] held clock cells, guides [join $layers {, }]"
}

set out [open $build/reports/7_global_route.rpt w]
report_slack $out
close $out

# antennas
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $build/reports/7_antennas.rpt

# detailed route
detailed_route -output_drc $build/reports/7_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/7_antennas_final.rpt

write_db $build/7_route.odb
