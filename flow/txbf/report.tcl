source [file dirname [info script]]/read.tcl
read_db $::env(TOP_DIR)/place.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(TOP_DIR)/reports/place_timing.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "placed timing, slow corner, ideal clocks"
foreach clock {core_clk half_clk qtr_clk reg_clk} {
  set path [lindex [find_timing_paths -path_delay max -path_group $clock -sort_by_slack] 0]
  if {$path eq ""} {
    error "no path is captured by $clock"
  }
  puts $out [format "%-9s setup slack %8.1f ps  from %s  to %s" $clock [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
puts [exec cat $report]

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(TOP_DIR)/reports/place_paths.rpt
report_design_area

# own cells
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE"} { incr cells }
}
puts "own cells: $cells (taps and endcaps out)"
