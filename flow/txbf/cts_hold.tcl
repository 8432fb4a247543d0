source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(TOP_DIR)/cts_shift.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# hold repair, fast corner alone
# Functional hold is repaired with scan_en at 0, as sign-off times it, and the
# scan hops are left to the shift-mode repairs, which time them. With the enable
# free and a margin of 15 ps, this stage padded 1,656 endpoints, 1,159 of them
# scan inputs under the functional clocks (release 1.2).
repair_hold 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock wire rule
create_ndr -name clock_double_spacing -spacing {M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_double_spacing -all_clocks

set report $::env(TOP_DIR)/reports/cts.rpt
set out [open $report w]
report_arrivals $out
close $out
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec cat $report]

write_db $::env(TOP_DIR)/cts.odb
