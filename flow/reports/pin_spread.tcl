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

# arrivals at the partition clock pins
# Early and late latency of the edge that clocks the partition's registers, by
# the clock's own edge at its source, in ps. A pin whose view launches no
# output has no clock-to-output arc to give that edge, and its setup and hold
# checks give it instead (qtr_clk, once no scan chain ended on a qtr_clk
# register, in the release 1.1 run).
proc check_edge {vertex} {
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {setup hold}} continue
    foreach arc [$edge timing_arcs] { lappend found [$arc from_edge_name] }
  }
  $edges finish
  set found [lsort -unique $found]
  if {[llength $found] != 1} { return "" }
  return $found
}

set out [open $work/arrivals.txt w]
foreach instance [get_cells -filter "ref_name == txbf_beam" *] {
  foreach name {core_clk half_clk qtr_clk} {
    set label [get_full_name $instance]/$name
    set pin [sta::find_pin $label]
    if {$pin eq "NULL"} {
      puts $out [join [list [get_full_name $instance] $name none none none none none] \t]
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { set edge [check_edge $vertex] }
    if {$edge eq ""} {
      puts $out [join [list [get_full_name $instance] $name none none none none none] \t]
      continue
    }
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock scene source
        dict set times [list $clock $source] $side [expr {$time * 1e12}]
      }
    }
    if {![dict size $times]} {
      puts $out [join [list [get_full_name $instance] $name $edge none none none none] \t]
    }
    dict for {key sides} $times {
      lassign $key clock source
      foreach side {min max} {
        if {![dict exists $sides $side]} { dict set sides $side none }
      }
      puts $out [join [list [get_full_name $instance] $name $edge $clock $source [dict get $sides min] [dict get $sides max]] \t]
    }
  }
}
close $out
