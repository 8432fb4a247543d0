source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage 5_place.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer [lindex $clock_layers end]

# clock tree
# The tree is built without a wire rule, because repair_timing stops with
# ODB-0445 on one that has it. The rule goes on after repair.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_tree stdout

# one insertion target
# The divided clocks have an eighth of core_clk's registers and a shallower
# tree. A chain of buffers at each of their pins delays them to core_clk's
# mean arrival at the slow corner.
set target [mean_clock_arrival core_clk slow]
foreach clock [lrange $clock_ports 1 end] {
  set term [$block findBTerm $clock]
  set net [[$term getNet] getName]
  set box [$term getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.5}]]
  set late [expr {$target - [mean_clock_arrival $clock slow]}]
  set step 0
  set count 0
  while {$late > $step / 2} {
    if {$count == $clock_delay_max} { error "$clock still $late ps early after $count buffers" }
    insert_buffer -buffer_cell $clock_delay_buffer -net $net -location $location \
      -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_$count
    estimate_parasitics -placement
    set now [expr {$target - [mean_clock_arrival $clock slow]}]
    set step [expr {$late - $now}]
    set late $now
    incr count
  }
  puts [format "%s: %d buffers, %.1f ps from core_clk at the slow corner" $clock $count $late]
}
detailed_placement
estimate_parasitics -placement

# constraints with the tree
# The port budgets now count from the mean arrival at the registers.
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# clock wire rule
create_ndr -name clock_double_spacing -spacing $clock_spacing
assign_ndr -ndr clock_double_spacing -all_clocks

# reports
set report $build/reports/6_cts.rpt
set out [open $report w]
lassign [count_cells] cells cell_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out [format "cells %d, cell area %.2f um2, utilization %.2f%%" $cells $cell_area [expr {100 * $cell_area / $core_area}]]
puts $out [format "clock buffers %d, dummy loads %d, delay buffers %d" \
  [llength [get_cells clkbuf*]] [llength [get_cells clkload*]] [llength [get_cells *_clk_delay_*]]]
report_tree $out
report_slack $out
close $out
report_clock_skew -scenes slow >> $report
report_clock_skew -scenes fast >> $report
foreach clock $clock_ports {
  report_checks -path_delay max -path_group $clock -scenes slow -format full_clock_expanded -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec head -20 $report]

write_db $build/6_cts.odb
