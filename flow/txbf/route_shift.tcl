source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(TOP_DIR)/route_setup.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6

# shift mode alone, both corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
estimate_parasitics -global_routing
set clock_cells [clock_drivers]

# shift hold on the global route
# The shift stage repaired hold with 5 ps in hand on estimated parasitics, and the
# scan_in and register-port inputs lost up to 14 ps of it by sign-off (run top 6).
# Both corners are repaired here, ahead of the chains' sizing, which moves the
# pins by a few ps at most.
report_worst_slack -min
repair_hold 10


proc shift_pins {} {
  foreach corner {slow fast} {
    foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
      set line "$beam $corner"
      foreach clock {core_clk half_clk qtr_clk} {
        append line [format "  %s %.1f" $clock [pin_arrival $beam/$clock scan_clk $corner]]
      }
      puts "$line ps at the pins in shift mode"
    }
  }
}

# the largest spread of one copy's three pins, at either corner, and the sum of
# the spreads as a tie-break, in ps
proc shift_spread {} {
  set worst 0.0
  set sum 0.0
  foreach corner {slow fast} {
    foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
      set times [lmap clock {core_clk half_clk qtr_clk} { pin_arrival $beam/$clock scan_clk $corner }]
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      set worst [expr {max($worst, $spread)}]
      set sum [expr {$sum + $spread}]
    }
  }
  return [list $worst $sum]
}

proc spread_cost {} {
  lassign [shift_spread] worst sum
  return [expr {$worst + $sum / 100.0}]
}

# scan chains into the three muxes
# The shift stage balanced the pins on estimated parasitics at the fast corner, and
# the copies' pins then spread 39 ps at SS and 15 ps at FF after extraction (run top
# 6). Here both corners are loaded, since shift mode has no generated clock.
# Balancing the mean lateness of each pin at the worse corner alone left u_beam2's
# core_clk pin 8 ps ahead of its half_clk pin at FF while half_clk was the latest at
# SS, and the partition's core_clk to half_clk registers then missed hold by 4.6 ps
# in flat timing at FF (release 1.3 try). Each mux's scan input now gets one trim
# cell, and the three cells are sized in turn, among buffers and delay cells, whose
# delays scale differently from SS to FF, to the least spread of any copy's three
# pins at either corner.
shift_pins
puts [format "pin spread in shift mode before the trim: %.1f ps at the worst copy and corner" [lindex [shift_spread] 0]]
set scan_pins [scan_mux_pins]

# insert_buffer stops with a floating-point exception in the legalizer unless the
# detailed placer has run in this session
global_route -start_incremental
detailed_placement
set block [ord::get_db_block]
set trims {}
foreach net {clk_core clk_half clk_qtr} {
  set pin [dict get $scan_pins $net]
  lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer stops with EST-0104 (inconsistent parasitics state) while the
  # parasitics come from the global route; it runs on estimated ones
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
    -buffer_name ${net}_scan_trim -net_name ${net}_scan_trim
  lappend trims [net_driver [[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]] getNet]]
}
estimate_parasitics -global_routing
set trim_masters [concat [lmap size {2 4 6f 8 12 16f} { string cat BUFx $size _ASAP7_75t_L }] \
  [lmap size {1 2 3 4} { string cat HB $size xp67_ASAP7_75t_L }]]
set cost [spread_cost]
for {set round 0} {$round < 2} {incr round} {
  set start $cost
  foreach trim $trims {
    set name [$trim getName]
    set best [[$trim getMaster] getName]
    foreach master $trim_masters {
      replace_cell $name $master
      estimate_parasitics -global_routing
      set now [spread_cost]
      if {$now < $cost - 0.1} {
        set best $master
        set cost $now
      }
    }
    replace_cell $name $best
    estimate_parasitics -global_routing
    puts [format "trim round %d: %s as %s, pin spread %.1f ps" $round $name $best [lindex [shift_spread] 0]]
  }
  if {$cost > $start - 0.1} break
}
type_scan_clock_nets
shift_pins

legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -min

write_db $::env(TOP_DIR)/route_shift.odb
