source [file dirname [info script]]/load.tcl

load_stage 4_scan.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# port buffers
# Synthesis buffers go first, so that timing-driven placement sees the logic
# as it is; repair puts back what the loads need.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[lindex $vts 0]

# global placement
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -verbose
report_wns
report_tns

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# second pass after legalisation
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# slvt share
# Vt swap in repair takes SLVT where a path needs it. Above the limit, the
# SLVT cells with the most slack go back to LVT, and repair runs once more
# with SLVT barred.
proc slvt_cells {} {
  return [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
}
set cells [lindex [count_cells] 0]
set slvt [slvt_cells]
if {[llength $slvt] > $slvt_share_max * $cells} {
  set ranked {}
  foreach cell $slvt {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $cell]
  }
  set excess [expr {[llength $slvt] - int($slvt_share_max * $cells)}]
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $item 1]
    set name [regsub {_SL$} [get_property $cell ref_name] _L]
    replace_cell $cell [lindex [get_lib_cells */$name] 0]
  }
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  estimate_parasitics -placement
  repair_timing -setup -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# reports
check_placement
lassign [count_cells] cells cell_area
set slvt [llength [slvt_cells]]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report $build/reports/5_place.rpt
set out [open $report w]
puts $out [format "cells %d, cell area %.2f um2, utilization %.2f%%, slvt %d (%.1f%%)" \
  $cells $cell_area [expr {100 * $cell_area / $core_area}] $slvt [expr {100.0 * $slvt / $cells}]]
foreach clock {core_clk half_clk qtr_clk} {
  set worst 1e30
  set total 0.0
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts $out [format "%s setup at the slow corner: worst %.1f ps, total %.1f ps at its registers" $clock $worst $total]
}
puts $out "placement check clean"
close $out
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
foreach clock {core_clk half_clk qtr_clk} {
  report_checks -path_delay max -path_group $clock -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec head -6 $report]

write_db $build/5_place.odb

