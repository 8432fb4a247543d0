source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(TOP_DIR)/cts_setup.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6
set block [ord::get_db_block]

# shift mode alone
# With scan_mode at 1 the four clock muxes pass scan_clk, and the divided trees lose
# the divider's clock-to-output that the core chain was built to match, so they arrive
# about 200 ps early (run top 5). This session holds the shift constraints only.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]

# common scan clock at the root
# The paths from scan_clk to the four muxes part at the port's buffer, so the
# long wire from the south edge to the clock root, and the first cell on each
# branch, counted on both sides of every hold check between the partition's
# trees: the common-path credit fell from 6.8 to 2.1 ps at FF and flat hold
# in shift mode failed by 0.3 ps (run top 22). A buffer beside the muxes now
# drives all four scan inputs, so the paths part at the root.
set scan_pins [scan_mux_pins]
set xs {}
set ys {}
foreach net {clk_core clk_half clk_qtr} {
  lassign [[$block findInst [lindex [split [dict get $scan_pins $net] /] 0]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / 3}]] [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / 3}]]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [dict values $scan_pins]] -location $location \
  -buffer_name scan_clk_root -net_name scan_clk_root
foreach inst [$block getInsts] {
  if {[string match scan_clk_root* [$inst getName]]} { [[$inst findITerm Y] getNet] setSigType CLOCK }
}
detailed_placement
estimate_parasitics -placement

# scan inputs of the clock muxes
set scan_pins [scan_mux_pins]
foreach net {clk_core clk_half clk_qtr clk_reg} {
  puts "$net mux, scan input [dict get $scan_pins $net]"
}

# registers by tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[tree_sinks [$output getNet]] }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
set reg_sinks [tree_sinks [$block findNet clk_reg]]
puts "reg tree: [llength $reg_sinks] sinks"

proc shift_arrivals {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if {[string match u_beam* $name] || [string match u_clkrst.*_divided* $name]} continue
      dict set times $name [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  return $times
}

proc mean_of {values} {
  if {![llength $values]} { error "no arrivals to average" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc beam_lateness {clock} {
  set late {}
  foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
    lappend late [expr {[pin_arrival $beam/core_clk scan_clk fast] - [pin_arrival $beam/$clock scan_clk fast]}]
  }
  return [mean_of $late]
}

proc reg_lateness {reg_sinks} {
  set others {}
  set regs {}
  dict for {name time} [shift_arrivals] {
    if {$name in $reg_sinks} { lappend regs $time } else { lappend others $time }
  }
  return [expr {[mean_of $others] - [mean_of $regs]}]
}

# delay chains on the scan inputs
# A chain between scan_clk and the half and qtr muxes gives the partitions' pins the
# core branch's lateness again, and one ahead of the reg mux brings the register
# block's tree to the mean of the others.
foreach net {clk_half clk_qtr} clock {half_clk qtr_clk} {
  set pin [dict get $scan_pins $net]
  lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  delay_until {beam_lateness $clock} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
      -buffer_name ${net}_scan_delay_$count -net_name ${net}_scan_delay_$count
  } "scan_clk into the $net mux"
}
set pin [dict get $scan_pins clk_reg]
lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
delay_until {reg_lateness $reg_sinks} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
    -buffer_name clk_reg_scan_delay_$count -net_name clk_reg_scan_delay_$count
} "scan_clk into the clk_reg mux"

detailed_placement
estimate_parasitics -placement
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  set line $beam
  foreach clock {core_clk half_clk qtr_clk} {
    append line [format "  %s %.1f" $clock [pin_arrival $beam/$clock scan_clk fast]]
  }
  puts "$line ps at the pins in shift mode"
}
set times [dict values [shift_arrivals]]
puts [format "top registers in shift mode: min %.1f max %.1f mean %.1f ps" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]

# shift hold
report_worst_slack -min
repair_hold 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

write_db $::env(TOP_DIR)/cts_shift.odb
