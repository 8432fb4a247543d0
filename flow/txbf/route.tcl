source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(TOP_DIR)/cts.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
set_propagated_clock [all_clocks]

# scan clock wires
# scan_clk is no clock in the functional constraints, so its nets from the port
# to the clock muxes took the signal layers, 77 um of them on M3 (run top 6).
type_scan_clock_nets

# global route
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -verbose -congestion_report_file $::env(TOP_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
set clock_cells [clock_drivers]
report_wns
report_tns

# partitions against the top's crossing registers
# The top's registers that exchange data with the partitions spread over the
# register trees' skew: the combine's captures came 65 ps after the partitions'
# registers and the ingress launches level with them on estimated parasitics
# (run top 8). Every partition pin is delayed by whole buffers so that the
# partitions' registers sit midway between the earliest and the latest of those
# top registers, at the slow corner on the global route.
set block [ord::get_db_block]
set beam_lib [lsearch -inline $::env(TOP_LIBS_SLOW) *txbf_beam_slow.lib]
set neighbours {}
set visited {}
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}
proc walk {net forward} {
  global neighbours visited
  if {[dict exists $visited $forward [$net getName]]} return
  dict set visited $forward [$net getName] 1
  foreach iterm [$net getITerms] {
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      dict set neighbours [string map {\\[ [ \\] ]} [$inst getName]] 1
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL" || ($forward ? ![$next isOutputSignal] : ![$next isInputSignal])} continue
      walk [$next getNet] $forward
    }
  }
}
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  foreach iterm [[$block findInst $beam] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $name in {core_clk half_clk qtr_clk} || [$iterm getSigType] in {POWER GROUND}} continue
    walk [$iterm getNet] [$iterm isOutputSignal]
  }
}
set times {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set inst [lindex [split [sta::get_full_name $pin] /] 0]
    if {[dict exists $neighbours $inst]} { lappend times [expr {[lindex [dict values $corners] 0] * 1e12}] }
  }
}
if {[llength $times] < 100} { error "only [llength $times] top registers found beside the partitions" }
set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
set inside 0.0
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  foreach clock {core_clk half_clk qtr_clk} {
    set inside [expr {$inside + [pin_arrival $beam/$clock $clock slow] + [beam_insertion $beam_lib $clock]}]
  }
}
set inside [expr {$inside / 12}]
set count [expr {max(0, int(round(($middle - $inside) / 25.0)))}]
puts [format "top registers beside the partitions: %d, from %.1f to %.1f ps; partition registers at %.1f ps; %d buffers a pin" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $inside $count]
# insert_buffer stops with a floating-point exception in the legalizer unless the
# detailed placer has run in this session
if {$count > 0} { detailed_placement }
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  foreach clock {core_clk half_clk qtr_clk} {
    set pin_buffer [net_driver [[[$block findInst $beam] findITerm $clock] getNet]]
    lassign [$pin_buffer getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$pin_buffer getName]/A] -location $location \
        -buffer_name ${beam}_${clock}_align_$index -net_name ${beam}_${clock}_align_$index
    }
  }
}
estimate_parasitics -global_routing

# setup repair on routed parasitics, slow corner alone, as in the tree stage
# Detailed routing and extraction took up to 31 ps of setup and pushed four pins
# 2 to 18% over the slew limit after a global route that met both (run top 5),
# hence the wider margins here.
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 25 -verbose
global_route -start_incremental
legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing

# pins of each copy on routed parasitics
trim_pins slow -global_routing [lmap size {2 4 6f 8 12 16f} { string cat BUFx $size _ASAP7_75t_L }] 1.0
global_route -start_incremental
legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing

set report $::env(TOP_DIR)/reports/global_route.rpt
set out [open $report w]
report_arrivals $out
close $out
report_wns >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

write_db $::env(TOP_DIR)/route_setup.odb
