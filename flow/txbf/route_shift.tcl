source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/shift_trim.tcl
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


# scan chains into the three muxes
# The shift stage balanced the pins on estimated parasitics at the fast corner, and
# the copies' pins then spread 39 ps at SS and 15 ps at FF after extraction (run top
# 6). Balancing the mean lateness of each pin at the worse corner alone left u_beam2's
# core_clk pin 8 ps ahead of its half_clk pin at FF while half_clk was the latest at
# SS, and the partition's core_clk to half_clk registers then missed hold by 4.6 ps
# in flat timing at FF (release 1.3, third try). Each mux's scan input gets one trim
# cell here, sized as shift_trim.tcl describes; the ECO sizes it again on the
# routed extraction.
shift_pins
set scan_pins [scan_mux_pins]

# insert_buffer stops with a floating-point exception in the legalizer unless the
# detailed placer has run in this session
global_route -start_incremental
detailed_placement
set block [ord::get_db_block]
foreach net {clk_core clk_half clk_qtr} {
  set pin [dict get $scan_pins $net]
  lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer stops with EST-0104 (inconsistent parasitics state) while the
  # parasitics come from the global route; it runs on estimated ones
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
    -buffer_name ${net}_scan_trim -net_name ${net}_scan_trim
}
estimate_parasitics -global_routing
trim_shift_clock [shift_trims] {estimate_parasitics -global_routing}
type_scan_clock_nets

legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -min

write_db $::env(TOP_DIR)/route_shift.odb
