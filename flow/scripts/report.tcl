# register clock arrivals
# The mean of early and late latency at each register's clock pin, by clock
# and corner, as the sign-off's port budgets count it.
proc clock_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set arrivals $clock $corner [sta::get_full_name $pin] [expr {$time * 1e12}]
      }
    }
  }
  return $arrivals
}

proc report_tree {out} {
  global clock_ports
  set arrivals [clock_arrivals]
  foreach corner {slow fast} {
    foreach clock $clock_ports {
      set times [dict values [dict get $arrivals $clock $corner]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%s %s insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps, %d registers" \
        $clock $corner $low $high $mean [expr {$high - $low}] [llength $times]]
    }
  }

  # crossing pairs
  # Every core_clk register that feeds or is fed by a half_clk or qtr_clk
  # register, through logic, counts as a pair.
  set core {}
  foreach cell [all_registers -clock core_clk] { dict set core [get_full_name $cell] 1 }
  set pairs {}
  foreach clock [lrange $clock_ports 1 end] {
    foreach cell [all_registers -clock $clock] {
      set name [get_full_name $cell]
      set others {}
      foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
        lappend others [get_full_name [get_cells -of_objects $pin]]
      }
      foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $pin name] ne "D"} continue
        lappend others [get_full_name [get_cells -of_objects $pin]]
      }
      foreach other [lsort -unique $others] {
        if {[dict exists $core $other]} { lappend pairs [list $clock $name $other] }
      }
    }
  }
  foreach corner {slow fast} {
    set worst 0.0
    set where ""
    foreach pair $pairs {
      lassign $pair clock name other
      set difference [expr {[dict get $arrivals $clock $corner $name/CLK] - [dict get $arrivals core_clk $corner $other/CLK]}]
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set where "$name ($clock) against $other"
      }
    }
    puts $out [format "crossing pairs %d, %s worst arrival difference %.1f ps, %s" [llength $pairs] $corner $worst $where]
  }
}

# slack by clock and corner
proc clock_slack {clock scene kind} {
  set ends [find_timing_paths -path_group $clock -scenes $scene -path_delay $kind -group_path_count 1]
  if {![llength $ends]} { error "no $kind path for $clock at $scene" }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  foreach end [find_timing_paths -path_group $clock -scenes $scene -path_delay $kind \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list $worst $total]
}

proc report_slack {out} {
  global clock_ports
  foreach scene {slow fast} {
    foreach clock $clock_ports {
      lassign [clock_slack $clock $scene max] setup setup_total
      lassign [clock_slack $clock $scene min] hold hold_total
      puts $out [format "%s %s setup worst %.1f ps, total %.1f ps, hold worst %.1f ps, total %.1f ps" \
        $clock $scene $setup $setup_total $hold $hold_total]
    }
  }
}
