# clock tree delay inside the partition, in ps, as its Liberty view gives it
proc beam_insertion {lib clock} {
  set text [read [set file [open $lib]]]
  close $file
  set at [string first "pin(\"$clock\")" $text]
  if {$at < 0} { error "$lib has no pin $clock" }
  set body [string range $text $at [expr {$at + 2000}]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $body -> value]} {
    error "$lib gives $clock no max_clock_tree_path"
  }
  return $value
}

# buffer chains
# Buffers go in by batches of about two thirds of the lateness over the last
# measured delay a buffer, until less than half a buffer is left. The scripts run
# in the caller's frame, and insert_buffer appends a number to each name.
proc delay_until {lateness insert label} {
  set late [uplevel 1 $lateness]
  set step 20.0
  set count 0
  while {$late > $step / 2} {
    set batch [expr {max(1, int(0.67 * $late / $step))}]
    if {$count + $batch > 60} { error "$label still $late ps early after $count buffers" }
    for {set index 0} {$index < $batch} {incr index} {
      uplevel 1 [list set count [expr {$count + $index}]]
      uplevel 1 $insert
    }
    estimate_parasitics -placement
    set now [uplevel 1 $lateness]
    set step [expr {max(2.0, ($late - $now) / $batch)}]
    set late $now
    incr count $batch
  }
  puts [format "%s: %d buffers, %.1f ps early" $label $count $late]
}

# mean of early and late clock latency at a pin, in ps
proc pin_arrival {name clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} { error "no $clock arrival at $name at the $corner corner" }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# clock arrivals at the top
# Mean of early and late latency, in ps, at the top's registers and SRAMs by clock
# and corner, and at each partition's clock pins.
proc report_arrivals {out} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if {[string match u_beam* $name]} continue
      dict for {corner time} $corners {
        dict lappend arrivals "$clock $corner" [expr {$time * 1e12}]
      }
    }
  }
  foreach corner $::env(TOP_CORNERS) {
    foreach clock {core_clk half_clk qtr_clk reg_clk} {
      if {![dict exists $arrivals "$clock $corner"]} continue
      set times [dict get $arrivals "$clock $corner"]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%s %s top insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps, %d sinks" \
        $clock $corner $low $high $mean [expr {$high - $low}] [llength $times]]
    }
  }
  foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
    set line $beam
    foreach clock {core_clk half_clk qtr_clk} {
      foreach corner $::env(TOP_CORNERS) {
        append line [format "  %s %s %.1f" $clock $corner [pin_arrival $beam/$clock $clock $corner]]
      }
    }
    puts $out "$line ps at the pins"
  }
}
