# clock tree delay inside the partition, in ps, as its Liberty view gives it: the
# mean of its shortest and longest path from the pin
proc beam_insertion {lib clock} {
  set text [read [set file [open $lib]]]
  close $file
  set at [string first "pin(\"$clock\")" $text]
  if {$at < 0} { error "$lib has no pin $clock" }
  set body [string range $text $at [expr {$at + 2000}]]
  set paths {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      error "$lib gives $clock no ${kind}_clock_tree_path"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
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

# pin trim by sizing
# A delay chain ends within half a buffer of its due time, about 12 ps, so the
# three pins of one copy could land 20 ps apart (run top 7). The buffer beside each
# pin, and the one ahead of it, are then sized to bring the pin to the copy's median
# arrival. Sizing keeps every net, so the global route stays valid.
set ::trim_masters [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc trim_cells {beam clock} {
  set block [ord::get_db_block]
  set cells {}
  set inst [net_driver [[[$block findInst $beam] findITerm $clock] getNet]]
  for {set depth 0} {$depth < 2 && $inst ne ""} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend cells $inst
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getITerms]] != 2} break
    set inst [net_driver $input]
  }
  if {![llength $cells]} { error "$beam/$clock has no buffer beside it" }
  return $cells
}

proc copy_spread {beam corner} {
  set times [lmap clock {core_clk half_clk qtr_clk} { pin_arrival $beam/$clock $clock $corner }]
  return [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $times]
}

# A pin within the tolerance of the target is left alone. Each sizing costs a
# timing update of the whole top, so the global route's trim tries fewer sizes.
proc trim_pins {corner parasitics {masters ""} {tolerance 0.0}} {
  if {![llength $masters]} { set masters $::trim_masters }
  foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
    lassign [copy_spread $beam $corner] before times
    set target [lindex [lsort -real $times] 1]
    foreach clock {core_clk half_clk qtr_clk} {
      foreach inst [trim_cells $beam $clock] {
        set name [$inst getName]
        set best [[$inst getMaster] getName]
        set error [expr {abs([pin_arrival $beam/$clock $clock $corner] - $target)}]
        if {$error <= $tolerance} break
        foreach master $masters {
          replace_cell $name $master
          estimate_parasitics $parasitics
          set now [expr {abs([pin_arrival $beam/$clock $clock $corner] - $target)}]
          if {$now < $error - 0.1} {
            set best $master
            set error $now
          }
        }
        replace_cell $name $best
        estimate_parasitics $parasitics
      }
    }
    lassign [copy_spread $beam $corner] after times
    puts [format "%s pins at the %s corner: spread %.1f ps before trim, %.1f after (%s ps)" \
      $beam $corner $before $after [join [lmap time $times { format %.1f $time }] " "]]
  }
}

# scan inputs of the clock muxes
# {net pin}: the pin by which scan_clk enters the mux that drives each clock net,
# found from the scan_clk port through its buffers.
proc scan_mux_pins {} {
  set block [ord::get_db_block]
  set muxes {}
  foreach net {clk_core clk_half clk_qtr clk_reg} {
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} { dict set muxes [[$iterm getInst] getName] $net }
    }
  }
  set scan_pins {}
  # The shift stage's delay chain ahead of the reg_clk mux grows with the
  # balance it strikes: 15 buffers and 17 cells deep in run top 18.
  set nets [list [[$block findBTerm scan_clk] getNet]]
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $muxes [$inst getName]]} {
          dict set scan_pins [dict get $muxes [$inst getName]] "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  foreach net {clk_core clk_half clk_qtr clk_reg} {
    if {![dict exists $scan_pins $net]} { error "no path from scan_clk to the $net mux" }
  }
  return $scan_pins
}

# scan clock nets as clock nets
# Every net from the scan_clk port through its buffers to the clock muxes is typed
# as a clock net, so that global route keeps it on the clock layers.
proc type_scan_clock_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
}

# clock cells held through a legalization
# An incremental global route routes again each net whose pins moved, and it put
# such nets between tree buffers on the signal layers: clknet_3_3_0_clk_qtr, which
# drives 14 leaf buffers, had 71.8 um of guides on M4 after the detail stage
# (release 1.1). The drivers of the clock nets, as recorded after a full global
# route, stand FIRM while the detailed placer runs, unless they were resized since.
proc clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set drivers [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $drivers
}

proc legalize_holding {drivers} {
  set block [ord::get_db_block]
  set held {}
  dict for {name master} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  puts "legalization: [llength $held] of [dict size $drivers] clock cells held"
}
