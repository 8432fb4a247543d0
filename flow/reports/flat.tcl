suppress_msg 1212
sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set work $::env(FLAT_WORK)
file mkdir $work

# kit and srams
# One corner a session, as the sign-off times it, so that a divided clock gets
# this corner's latency up to its divider.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries {*}[lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
}
lappend libraries {*}[glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] $kit/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

proc read_parasitics {} {
  foreach {path spef} $::env(FLAT_SPEFS) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# constraints on the extracted layout
# The SPEF is read before the SDC, so that the mean arrivals that place the port
# budgets are taken on it, and read again after, because OpenSTA times a load set
# after the SPEF wrongly until the SPEF is read once more.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics
set_propagated_clock [all_clocks]

# annotation
# A driver whose net has no load carries no parasitics in the SPEF, and is listed
# apart from the others.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set out [open $work/annotation.txt w]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    puts $out [join [list count $kind $count] \t]
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts $out [join [list unread $name] \t]
    } else {
      puts $out [join [list driver $name [expr {[llength [get_fanout -from $pin -flat -pin_levels 1]] - 1}]] \t]
    }
  }
}
close $out

# unclocked and unconstrained
check_setup -verbose -no_clock -unconstrained_endpoints > $work/check_setup.txt

# slack by path group
# A path found by find_timing_paths is freed by the next search, so the worst
# path's figures are taken before the total is searched.
set out [open $work/slack.txt w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach kind {max min} {
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $kind -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq ""} {
      puts $out [join [list $group $kind none] \t]
      continue
    }
    set figures [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $kind -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $out [join [list $group $kind {*}$figures $total $failing] \t]
  }
}
close $out
foreach kind {max min} {
  report_checks -path_delay $kind -group_path_count 3 -format full_clock_expanded -digits 1 > $work/paths_$kind.txt
}

if {$mode ne "func"} { exit }

# clock arrivals
# The mean of early and late latency at each register's and SRAM's clock pin,
# from the clock's source port, as the partition's flow reports it.
set out [open $work/arrivals.txt w]
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      puts $out [join [list $clock register [get_full_name $pin] [expr {$time * 1e12}]] \t]
    }
    dict set sinks [get_full_name [$pin instance]] [list $clock [get_full_name $pin] [$pin instance]]
  }
}
foreach instance [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
  set pin [sta::find_pin [get_full_name $instance]/clk]
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $corners]} {
    puts $out [join [list none sram [get_full_name $pin] none] \t]
  }
  dict for {clock corner} $corners {
    dict for {scene time} $corner {
      puts $out [join [list $clock sram [get_full_name $pin] [expr {$time * 1e12}]] \t]
    }
    dict set sinks [get_full_name $instance] [list $clock [get_full_name $pin] $instance]
  }
}
close $out

# crossing pairs
# Every core_clk register or SRAM that feeds, or is fed by, one on a divided
# clock through logic is a pair.
proc core_sink {instance} {
  global sinks
  set name [get_full_name $instance]
  if {![dict exists $sinks $name]} { return "" }
  lassign [dict get $sinks $name] clock pin
  return [expr {$clock eq "core_clk" ? $pin : ""}]
}

set out [open $work/pairs.txt w]
dict for {name sink} $sinks {
  lassign $sink clock clock_pin instance
  if {$clock ni {half_clk qtr_clk}} continue
  set found {}
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_full_name $pin] eq $clock_pin} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[$start instance] eq "NULL"} continue
      set launch [core_sink [$start instance]]
      if {$launch ne ""} { dict set found [list core_clk $launch $clock $clock_pin] 1 }
    }
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[$end instance] eq "NULL"} continue
      set capture [core_sink [$end instance]]
      if {$capture ne ""} { dict set found [list $clock $clock_pin core_clk $capture] 1 }
    }
  }
  foreach pair [dict keys $found] {
    puts $out [join $pair \t]
  }
}
close $out
