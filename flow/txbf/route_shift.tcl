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

# mean arrival over the copies of one of the three pins
proc pin_mean {clock corner} {
  set sum 0.0
  foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
    set sum [expr {$sum + [pin_arrival $beam/$clock scan_clk $corner]}]
  }
  return [expr {$sum / 4}]
}

# the worse corner's lateness of a pin behind the latest of the three
proc shift_lateness {clock} {
  set worst 0.0
  foreach corner {slow fast} {
    set latest [tcl::mathfunc::max {*}[lmap other {core_clk half_clk qtr_clk} { pin_mean $other $corner }]]
    set late [expr {$latest - [pin_mean $clock $corner]}]
    if {abs($late) > abs($worst)} { set worst $late }
  }
  return $worst
}

# scan chains into the three muxes
# The shift stage balanced the pins on estimated parasitics at the fast corner, and
# the copies' pins then spread 39 ps at SS and 15 ps at FF after extraction (run top
# 6). Here both corners are loaded, since shift mode has no generated clock. The
# earlier pins get buffers on their mux's scan input until within half a buffer of
# the latest, and the last buffer of each chain is sized to the least lateness at
# the worse corner.
shift_pins
set scan_pins [scan_mux_pins]

# insert_buffer stops with a floating-point exception in the legalizer unless the
# detailed placer has run in this session
global_route -start_incremental
detailed_placement
set block [ord::get_db_block]
foreach net {clk_core clk_half clk_qtr} clock {core_clk half_clk qtr_clk} {
  set pin [dict get $scan_pins $net]
  lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set count 0
  while {[shift_lateness $clock] > 15.0} {
    if {$count >= 10} { error "scan_clk into the $net mux still [shift_lateness $clock] ps late" }
    # insert_buffer stops with EST-0104 (inconsistent parasitics state) while the
    # parasitics come from the global route; it runs on estimated ones
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
      -buffer_name ${net}_scan_trim_$count -net_name ${net}_scan_trim_$count
    estimate_parasitics -global_routing
    incr count
  }
  set last [net_driver [[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]] getNet]]
  if {$last eq "" || ![string match BUF* [[$last getMaster] getName]]
      || [llength [[[$last findITerm Y] getNet] getITerms]] != 2} {
    puts "scan_clk into the $net mux: no buffer ahead of it to size"
    continue
  }
  set name [$last getName]
  set best [[$last getMaster] getName]
  set error [expr {abs([shift_lateness $clock])}]
  foreach master [lmap size {2 4 6f 8 12 16f} { string cat BUFx $size _ASAP7_75t_L }] {
    replace_cell $name $master
    estimate_parasitics -global_routing
    set now [expr {abs([shift_lateness $clock])}]
    if {$now < $error - 0.1} {
      set best $master
      set error $now
    }
  }
  replace_cell $name $best
  estimate_parasitics -global_routing
  puts [format "scan_clk into the %s mux: %d buffers added, %s sized to %s, %.1f ps behind the latest" \
    $net $count $name $best [shift_lateness $clock]]
}
type_scan_clock_nets
shift_pins

legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -min

write_db $::env(TOP_DIR)/route_shift.odb
