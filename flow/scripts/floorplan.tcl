source [file dirname [info script]]/load.tcl

read_kit
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# ASAP7's scan flop SDFH has QN only, like the DFFHQN that synthesis maps to,
# so each flop is replaced in place and keeps its nets. Its scan input is
# stitched after global placement.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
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
  incr swapped
}
puts "scan flops: $swapped"

read_sdc $func_sdc
source $platform/setRC.tcl

# outline
lassign [count_cells] cells cell_area
set row 0.27
set site 0.054
set core_height [expr {$row * ceil(sqrt($cell_area / $utilization / $aspect) / $row)}]
set core_width [expr {$site * round($aspect * $core_height / $site)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# pins
# All signal pins are on the south edge, which faces the spine. Clocks, inputs
# and scan sit at the east end, nearest the die's centre, packed on every
# second M5 track. The outputs fill the rest of the edge westward, evenly on
# every k-th second track.
set layer [[$db getTech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 0]]
set track_pitch [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 2]]
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch}]

proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc track_at {x} {
  global track_origin pin_pitch
  return [expr {$track_origin + $pin_pitch * floor(($x - $track_origin) / $pin_pitch)}]
}

set east_names [pins_of $pins_east]
set x [track_at [expr {$core_margin + $core_width - $pin_inset}]]
foreach name $east_names {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set east_end $x
  set x [expr {$x - $pin_pitch}]
}

set spread_names [pins_of $pins_spread]
set west [track_at [expr {$core_margin + $pin_inset}]]
set span [expr {$east_end - $pin_pitch - $west}]
set steps [expr {max(1, int(floor($span / ([llength $spread_names] - 1) / $pin_pitch + 1e-6)))}]
set x $west
foreach name $spread_names {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $steps * $pin_pitch}]
}

# taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_[lindex $vts 0]
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform/openRoad/tapcell.tcl

# report
set report [open $build/reports/2_floorplan.rpt w]
lassign [count_cells {CORE CORE_WELLTAP}] all_cells placed_area
set core_area [expr {$core_width * $core_height}]
puts $report "design $design"
puts $report [format "cells %d, scan flops %d, cell area %.2f um2 (scan flops in, taps out)" $cells $swapped $cell_area]
puts $report [format "core %.3f x %.3f um at (%.3f %.3f), area %.2f um2, aspect %.3f" \
  $core_width $core_height $core_margin $core_margin $core_area [expr {$core_width / $core_height}]]
puts $report [format "die %.3f x %.3f um at (0 0), area %.2f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "utilization %.2f%% without taps, %.2f%% with taps" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * $placed_area / $core_area}]]
puts $report [format "pins south on %s: %d packed at %.3f um (%d tracks) from x %.3f to %.3f, %d spread at %.3f um (%d tracks) from x %.3f" \
  $pin_layer [llength $east_names] $pin_pitch $pin_pitch_tracks $east_end [track_at [expr {$core_margin + $core_width - $pin_inset}]] \
  [llength $spread_names] [expr {$steps * $pin_pitch}] [expr {$steps * $pin_pitch_tracks}] $west]
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

write_db $build/2_floorplan.odb
