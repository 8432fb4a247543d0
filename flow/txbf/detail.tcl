source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/leaves.tcl
source [file dirname [info script]]/guides.tcl
read_db $::env(TOP_DIR)/route_shift.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6

# constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# global route again, fast corner alone for hold
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
estimate_parasitics -global_routing
set clock_cells [clock_drivers]

# far leaves, ahead of the full global route
# The ECO's clock step cut far leaves on the routed database, and each copy of a
# leaf buffer joined the trunk net above it, which the ECO's incremental route
# then routed again. Incremental routes have put trunk nets on the signal layers
# before (release 1.1). The leaves are cut here instead, where the full global
# route below routes each changed trunk net with its clock layers, and the hold
# repair sees the new leaves. insert_buffer runs on estimated parasitics
# (EST-0104), after the detailed placer (a floating-point exception in the
# legalizer otherwise).
global_route -start_incremental
detailed_placement
estimate_parasitics -placement
for {set pass 0} {$pass < 3} {incr pass} {
  if {![split_leaves [ord::get_db_block] $pass 1]} break
}
legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -min

repair_hold 5
global_route -start_incremental
legalize_holding $clock_cells
check_placement -verbose
global_route -end_incremental -verbose

# With every clock cell held, the incremental route still took one net between
# tree buffers onto the signal layers (clknet_3_5__leaf_clk_half, 33.1 um of
# M1 to M4 guides, run top 13), so the whole design is routed again with each
# net class on its own layers.
global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -min > $::env(TOP_DIR)/reports/global_route_hold.rpt

# antennas
repair_antennas -iterations 5
check_antennas -report_file $::env(TOP_DIR)/reports/antennas.rpt

# trunk guides on the clock layers (guides.tcl)
lift_clock_guides M5

# detailed route
# A few markers stay at the partitions' pin edge, where the top's M5 and M6 straps
# end beside the pins, and the router would go on for its full 64 passes. It stops
# after 12 and leaves them for sign-off to count.
detailed_route -output_drc $::env(TOP_DIR)/reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1
check_antennas -report_file $::env(TOP_DIR)/reports/antennas_final.rpt

write_db $::env(TOP_DIR)/route.odb
