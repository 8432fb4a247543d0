# trunk guides on the clock layers
# The global router's first pass finds no room on M6, the only horizontal clock
# layer, in gcell rows that the M6 supply pairs largely cover, and the
# iterations that then remove its overflow routed two nets between tree buffers
# on M4: clknet_3_0_0_clk_qtr and clknet_0_clk_reg held 82 and 49 um of M4
# guides in the release 1.3 run, and none with those iterations turned off
# (runs/top_r5_guides.rst). Each guide of a net between tree buffers that runs
# below the clock layers for more than one gcell is moved to the lowest clock
# layer of its direction, in the nearest row or column where the supply wires
# leave that layer room for a clock wire, and its end gcells get the layers
# between and a jog to it, so that the run stays joined to what it met.
proc clock_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK clk core_clk half_clk qtr_clk}} continue
    # the tree builder's dummy loads have no output net
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return 0 }
    }
  }
  return 1
}

# supply wire across each band of a layer, keyed by the band's index
proc supply_cover {layer horizontal cell} {
  set cover {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne [$layer getName]} continue
        if {$horizontal} {
          lassign [list [$box yMin] [$box yMax]] low high
        } else {
          lassign [list [$box xMin] [$box xMax]] low high
        }
        for {set band [expr {$low / $cell}]} {$band * $cell < $high} {incr band} {
          set part [expr {min($high, ($band + 1) * $cell) - max($low, $band * $cell)}]
          if {$part > 0} { dict incr cover $band $part }
        }
      }
    }
  }
  return $cover
}

proc add_guide {net layer via_layer x0 y0 x1 y1} {
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $via_layer $rect 0
}

proc lift_clock_guides {lowest} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set floor [[$tech findLayer $lowest] getRoutingLevel]
  set above {}
  set target {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    dict set above [$layer getRoutingLevel] $layer
    if {[$layer getRoutingLevel] >= $floor && ![dict exists $target [$layer getDirection]]} {
      dict set target [$layer getDirection] $layer
    }
  }

  # runs below the clock layers
  set runs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_leaf_net $net]} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $floor} continue
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > min([$box dx], [$box dy])} { lappend runs $guide }
    }
  }
  if {![llength $runs]} {
    puts "clock guides lifted: none"
    return {}
  }

  # room for a double-spaced clock wire in each band of the target layers
  set cell [expr {min([[[lindex $runs 0] getBox] dx], [[[lindex $runs 0] getBox] dy])}]
  set room {}
  dict for {direction layer} $target {
    set pitch [$layer getPitch]
    dict set room $direction [list [supply_cover $layer [expr {$direction eq "HORIZONTAL"}] $cell] \
      [expr {$cell - 4 * $pitch}]]
  }

  set nets {}
  set length 0
  set moved 0
  foreach guide $runs {
    set net [$guide getNet]
    set level [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set horizontal [expr {[$box dx] > [$box dy]}]
    set direction [expr {$horizontal ? "HORIZONTAL" : "VERTICAL"}]
    set up [dict get $target $direction]
    lassign [dict get $room $direction] cover limit

    # nearest band with room
    set band [expr {$horizontal ? $y0 / $cell : $x0 / $cell}]
    set shift 0
    foreach step {0 1 -1 2 -2} {
      set taken [expr {[dict exists $cover [expr {$band + $step}]] ? [dict get $cover [expr {$band + $step}]] : 0}]
      if {$taken <= $limit} { set shift $step; break }
    }
    if {$shift} { incr moved }
    set offset [expr {$shift * $cell}]

    odb::dbGuide_destroy $guide
    if {$horizontal} {
      add_guide $net $up $up $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]
      set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
    } else {
      add_guide $net $up $up [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
    }
    foreach end $ends {
      lassign $end ex0 ey0 ex1 ey1
      for {set step $level} {$step < [$up getRoutingLevel]} {incr step} {
        add_guide $net [dict get $above $step] [dict get $above [expr {$step + 1}]] $ex0 $ey0 $ex1 $ey1
      }
      # jog on the layer below the run's new layer, across to its band
      if {$offset} {
        set jog [dict get $above [expr {[$up getRoutingLevel] - 1}]]
        if {$horizontal} {
          add_guide $net $jog $jog $ex0 [expr {min($ey0, $ey0 + $offset)}] $ex1 [expr {max($ey1, $ey1 + $offset)}]
          add_guide $net $jog $up $ex0 [expr {$ey0 + $offset}] $ex1 [expr {$ey1 + $offset}]
        } else {
          add_guide $net $jog $jog [expr {min($ex0, $ex0 + $offset)}] $ey0 [expr {max($ex1, $ex1 + $offset)}] $ey1
          add_guide $net $jog $up [expr {$ex0 + $offset}] $ey0 [expr {$ex1 + $offset}] $ey1
        }
      }
    }
    set length [expr {$length + max([$box dx], [$box dy]) - $cell}]
    if {[$net getName] ni $nets} { lappend nets [$net getName] }
  }
  puts "clock guides lifted: [llength $runs] runs of [llength $nets] nets, [format %.1f [expr {$length / double([$block getDbUnitsPerMicron])}]] um, $moved of them to a band beside their own: [lrange $nets 0 9]"
  return $nets
}
