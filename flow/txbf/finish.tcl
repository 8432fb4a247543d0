source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(TOP_DIR)/route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# fill
filler_placement [concat {*}[lmap vt {L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }
}]]
global_connect
check_placement -verbose

# outputs
# The database and DEF are written before extraction, which drops the router's
# patches.
write_db $::env(TOP_DIR)/final.odb
write_def $::env(TOP_DIR)/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern {TAPCELL_* DECAP* FILLER*} {
      if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_DIR)/final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_DIR)/final.spef
foreach corner $::env(TOP_CORNERS) {
  read_spef -corner $corner $::env(TOP_DIR)/final.spef
}

# constraints with the tree
# The scan ports stay under the SDC's case analysis here, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set report $::env(TOP_DIR)/reports/final.rpt
set out [open $report w]
puts $out "parasitics extracted with rcx_patterns.rules"
report_arrivals $out
close $out
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
foreach clock {core_clk half_clk qtr_clk reg_clk} {
  report_checks -path_delay max -path_group $clock -corner slow -format full_clock_expanded -digits 1 >> $report
}
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec head -30 $report]
