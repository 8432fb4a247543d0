suppress_msg 1212
sta::set_thread_count $::env(MACRO_THREADS)
set work $::env(MACRO_WORK)
file mkdir $work
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/macro_read.tcl

read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
read_spef $::env(MACRO_SPEF)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# slowest clock pin of each leaf net
set slowest {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { error "[get_full_name $pin] has no net" }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  set name [get_full_name $net]
  if {![dict exists $slowest $name] || [lindex [dict get $slowest $name] 0] < $slew} {
    dict set slowest $name [list $slew [get_full_name $pin]]
  }
}
if {![dict size $slowest]} { error "no register clock pin" }

# driver, load and wire of each leaf
set out [open $work/leaves.txt w]
foreach {name entry} [lsort -stride 2 -index {1 0} -real -decreasing $slowest] {
  lassign $entry slew pin
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "$name has [llength $driver] drivers" }
  set cell [get_cells -of_objects $driver]
  set input [get_pins -quiet [get_full_name $cell]/A]
  set input_slew [expr {$input eq "" ? "-" : [format %.1f [get_property $input slew_max]]}]
  set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
  set macros 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] in [::clock_arrival::macros]} { incr macros }
  }
  set scene [sta::cmd_scene]
  set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
  set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  puts $out [join [list $name $slew $pin [get_full_name $cell] [get_property $cell ref_name] \
    [format %.1f [get_property $driver slew_max]] $input_slew $loads $macros [format %.2f $pin_cap] [format %.2f $wire_cap]] \t]
}
close $out
