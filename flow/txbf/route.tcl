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

# global route
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -verbose -congestion_report_file $::env(TOP_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

# setup repair on routed parasitics, slow corner alone, as in the tree stage
# Detailed routing and extraction took up to 31 ps of setup and pushed four pins
# 2 to 18% over the slew limit after a global route that met both (run top 5),
# hence the wider margins here.
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 25 -verbose
global_route -start_incremental
detailed_placement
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
