source [file dirname [info script]]/read.tcl
read_db $::env(TOP_DIR)/scan.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# scan_en, scan_mode and scan_in are held by case analysis in sign-off only. The flow
# leaves them free, so that the shift paths are timed too and the ports get buffers.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]

# port buffers
# Synthesis buffers go first, so that placement sees the logic as it is. Repair puts
# back what the loads need.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# global placement
# Not timing driven: the resizer's rebuffering inside it stops on this design, with an
# assertion in the required-time search while the divided clocks are generated clocks,
# and with RSZ-2008 on a port buffer when they are not. Repair below does the timing.
global_placement -density 0.6
estimate_parasitics -placement

# repair
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100

# detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(TOP_DIR)/place.odb
