suppress_msg 1212
sta::set_thread_count $::env(MACRO_THREADS)
set work $::env(MACRO_WORK)
file mkdir $work
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/macro_read.tcl

# constraints on the extracted layout
# The SPEF is read again after the SDC, because OpenSTA times a load set after
# the SPEF wrongly until the SPEF is read once more.
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
read_spef $::env(MACRO_SPEF)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# port registers
# Each register that an input port reaches through logic, and each that reaches
# an output port, with the early and late latency of its clock, in ps. The
# partitions' scan outputs are left to the partition's own view.
set out [open $work/registers.txt w]
set seen {}
set skipped [split $::env(MACRO_PORT_SKIP)]
foreach port [get_ports *] {
  if {[get_full_name $port] in $skipped} continue
  set direction [get_property $port direction]
  set pins {}
  if {$direction eq "input"} {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_property $end endpoint]
    }
  } elseif {$direction eq "output"} {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
      lappend pins [get_property $end startpoint]
    }
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set instance [$pin instance]
    if {[get_property $instance ref_name] eq "txbf_beam"} continue
    set clock_pin ""
    foreach candidate [get_pins -of_objects $instance] {
      if {[get_property $candidate is_register_clock]} { set clock_pin $candidate }
    }
    if {$clock_pin eq "" || [dict exists $seen [get_full_name $port],[get_full_name $clock_pin]]} continue
    dict set seen [get_full_name $port],[get_full_name $clock_pin] 1
    set label [get_full_name $port]
    set vertex [lindex [$clock_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      puts $out [join [list $label $direction [get_full_name $clock_pin] none none none] \t]
      continue
    }
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock scene source
        dict set times $clock $side [expr {$time * 1e12}]
      }
    }
    dict for {clock sides} $times {
      puts $out [join [list $label $direction [get_full_name $clock_pin] $clock [dict get $sides min] [dict get $sides max]] \t]
    }
  }
}
close $out

# the mean over all of a clock's registers, which the port budgets count from
set out [open $work/means.txt w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach value [dict values $means] {
    puts $out [join [list $name [dict size $pins] [expr {$value * 1e12}]] \t]
  }
}
close $out
