# shift-mode trim of the scan clock
# Each of the three muxes that put scan_clk on clk_core, clk_half and clk_qtr
# takes scan_clk through one trim cell, sized among buffers and delay cells,
# whose delays scale differently from SS to FF, so that the least hold margin of
# the partition's paths between its trees, after the pin skew, is largest at
# both corners. The route_shift stage sizes them on the global route's
# parasitics, and each round of the ECO again on the routed extraction, since
# the pins moved by up to 10 ps, and changed order, from one to the other
# (release 1.3, fourth try). The procedures need clocks.tcl (pin_arrival,
# net_driver, scan_mux_pins) and a session with both corners and the shift SDC
# loaded.

# hold budgets of the paths between the partition's trees, in ps
# The partition times its three clock pins as one clock in shift mode, so in
# flat timing each path from one of its trees into another loses the pin skew,
# the capture pin's arrival less the launch pin's. A pair's budget is its worst
# flat hold slack with that skew added back, the least over the four copies (one
# session a corner in OpenSTA on the sign-off netlists and extractions of both
# levels, release 1.3, fourth try; the copies agreed within 1.4 ps). It holds
# the partition's own slack, the derating of the top's tree below the point
# where the three trees part, and the common path's credit. Worst paths: core_clk
# into half_clk, the collector's pair into out_data (2.1 ps at FF); qtr_clk into
# half_clk, a scan hop into out_data (7.8); half_clk into qtr_clk, a hop into the
# input stage's rounded samples (9.7). With core_clk the earliest pin of every
# copy, the first missed hold by 4.1 ps.
set ::shift_budgets {
  fast {{core_clk half_clk} 2.1 {core_clk qtr_clk} 12.8 {half_clk core_clk} 28.5
        {half_clk qtr_clk} 9.7 {qtr_clk core_clk} 21.3 {qtr_clk half_clk} 7.8}
  slow {{core_clk half_clk} 14.5 {core_clk qtr_clk} 33.3 {half_clk core_clk} 77.9
        {half_clk qtr_clk} 33.7 {qtr_clk core_clk} 65.2 {qtr_clk half_clk} 38.5}
}

# The pin spread report allows 20 ps between a copy's pins; a sizing whose plain
# spread passes 19 ps is refused. The ECO's extraction and sign-off's gave the
# same worst spread, 15.7 ps, in the fourth try.
set ::shift_spread_limit 19.0

set ::shift_trim_masters [concat [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }] \
  [lmap size {1 2 3 4} { string cat HB $size xp67_ASAP7_75t_L }]]

proc shift_pins {} {
  foreach corner {slow fast} {
    foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
      set line "$beam $corner"
      foreach clock {core_clk half_clk qtr_clk} {
        append line [format "  %s %.1f" $clock [pin_arrival $beam/$clock scan_clk $corner]]
      }
      puts "$line ps at the pins in shift mode"
    }
  }
}

# pin arrivals in shift mode: {corner {beam {clock ps}}}
proc shift_arrivals {} {
  set arrivals {}
  foreach corner {slow fast} {
    foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
      foreach clock {core_clk half_clk qtr_clk} {
        dict set arrivals $corner $beam $clock [pin_arrival $beam/$clock scan_clk $corner]
      }
    }
  }
  return $arrivals
}

# {least plain sum} of a set of arrivals: the least margin, over both corners,
# the four copies and the six ordered pairs of pins, of a pair's budget less the
# capture pin's arrival after the launch pin's; the largest plain spread of a
# copy's pins; and the sum of the margins
proc arrival_margin {arrivals} {
  set least 1e9
  set plain 0.0
  set sum 0.0
  dict for {corner beams} $arrivals {
    dict for {beam clocks} $beams {
      dict for {pair budget} [dict get $::shift_budgets $corner] {
        lassign $pair launch capture
        set margin [expr {$budget - ([dict get $clocks $capture] - [dict get $clocks $launch])}]
        set least [expr {min($least, $margin)}]
        set sum [expr {$sum + $margin}]
      }
      set times [dict values $clocks]
      set plain [expr {max($plain, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
  }
  return [list $least $plain $sum]
}

proc arrival_cost {arrivals} {
  lassign [arrival_margin $arrivals] least plain sum
  set cost [expr {-$least - $sum / 1000.0}]
  if {$plain > $::shift_spread_limit} { set cost [expr {$cost + 100.0}] }
  return $cost
}

proc shift_margin {} { return [arrival_margin [shift_arrivals]] }

# the trim cells, as the drivers of the three muxes' scan inputs: {clock inst}
proc shift_trims {} {
  set block [ord::get_db_block]
  set trims {}
  set pins [scan_mux_pins]
  foreach {net clock} {clk_core core_clk clk_half half_clk clk_qtr qtr_clk} {
    lassign [split [dict get $pins $net] /] inst term
    set driver [net_driver [[[$block findInst $inst] findITerm $term] getNet]]
    if {$driver eq "" || ![string match ${net}_scan_trim* [$driver getName]]} {
      error "the scan input of the $net mux has no trim cell"
    }
    dict set trims $clock $driver
  }
  return $trims
}

# sizing
# Each trim cell moves its own clock's pins, by about the same amount in every
# copy, and through its input load on the driver that the three share, the
# other two clocks' pins a little. Each size of each cell is timed once, with
# the other two as they are, every combination of sizes is then costed from the
# sum of those shifts at every pin, and the best one is put in and timed again. update is the script that brings the parasitics up
# to date after a sizing (empty on an extraction, whose wires a sizing leaves in
# place).
proc trim_shift_clock {trims update} {
  set base [shift_arrivals]
  lassign [arrival_margin $base] least plain
  puts [format "shift pins before the trim: least margin %.1f ps, plain spread %.1f ps" $least $plain]
  set shifts {}
  dict for {clock trim} $trims {
    set name [$trim getName]
    set kept [[$trim getMaster] getName]
    foreach master $::shift_trim_masters {
      replace_cell $name $master
      eval $update
      foreach corner {slow fast} {
        foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
          foreach pin {core_clk half_clk qtr_clk} {
            dict set shifts $clock $master $corner $beam $pin \
              [expr {[pin_arrival $beam/$pin scan_clk $corner] - [dict get $base $corner $beam $pin]}]
          }
        }
      }
    }
    replace_cell $name $kept
    eval $update
  }
  set best {}
  set cost [arrival_cost $base]
  foreach core $::shift_trim_masters {
    foreach half $::shift_trim_masters {
      foreach qtr $::shift_trim_masters {
        set choice [dict create core_clk $core half_clk $half qtr_clk $qtr]
        set arrivals $base
        dict for {corner beams} $base {
          dict for {beam clocks} $beams {
            dict for {pin time} $clocks {
              dict for {clock master} $choice {
                set time [expr {$time + [dict get $shifts $clock $master $corner $beam $pin]}]
              }
              dict set arrivals $corner $beam $pin $time
            }
          }
        }
        set now [arrival_cost $arrivals]
        if {$now < $cost - 0.1} {
          set cost $now
          set best $choice
          set predicted [arrival_margin $arrivals]
        }
      }
    }
  }
  if {[llength $best]} {
    dict for {clock master} $best {
      replace_cell [[dict get $trims $clock] getName] $master
    }
    eval $update
    lassign $predicted least plain
    puts [format "trim: %s; predicted least margin %.1f ps, plain spread %.1f ps" \
      [join [lmap {clock master} $best { string cat $clock " " $master }] ", "] $least $plain]
  } else {
    puts "trim: no sizing does better than the cells as they are"
  }
  lassign [shift_margin] least plain
  puts [format "shift pins after the trim: least margin %.1f ps, plain spread %.1f ps" $least $plain]

  # The shifts add up only roughly (a trial on the fourth try's ECO that took
  # each cell's shift on its own clock alone missed its margin by 3.5 ps), so
  # each cell is sized again in turn on full timing.
  set cost [arrival_cost [shift_arrivals]]
  for {set round 0} {$round < 2} {incr round} {
    set start $cost
    dict for {clock trim} $trims {
      set name [$trim getName]
      set kept [[$trim getMaster] getName]
      foreach master $::shift_trim_masters {
        if {$master eq $kept} continue
        replace_cell $name $master
        eval $update
        set now [arrival_cost [shift_arrivals]]
        if {$now < $cost - 0.1} {
          set kept $master
          set cost $now
        }
      }
      replace_cell $name $kept
      eval $update
      lassign [shift_margin] least plain
      puts [format "trim round %d: %s as %s, least margin %.1f ps, plain spread %.1f ps" $round $name $kept $least $plain]
    }
    if {$cost > $start - 0.1} break
  }
  shift_pins
}
