source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage 7_route.odb
set block [ord::get_db_block]

# fill
# Filler and decap cells go into every gap left after routing, and the taps
# stay. Each flavour needs its own, since a gap beside an SLVT cell takes only
# SLVT fill.
set fillers {}
foreach vt $vts {
  foreach cell $fill_cells { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# outputs
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/8_final.odb
write_def $build/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# constraints with the tree
# The scan ports stay under the SDC's case analysis here, as at sign-off.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# reports
set report $build/reports/8_final.rpt
set out [open $report w]
lassign [count_cells] cells cell_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out [format "cells %d, cell area %.2f um2, utilization %.2f%%, slvt %d" \
  $cells $cell_area [expr {100 * $cell_area / $core_area}] [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]]
puts $out "parasitics extracted with rcx_patterns.rules"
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
