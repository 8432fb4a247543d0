# far leaves
# A leaf whose registers stand in two groups keeps one of them far from its
# buffer: clknet_leaf_54_clk_qtr drove six egress registers 46 um away, and
# they reached 104 ps of clock slew at TT against 60 (run top 9). A leaf with a
# register more than 15 um from its buffer is cut at the widest gap between its
# registers along its longer side, and the group away from the buffer gets a
# copy of the leaf buffer on the same input net, at the group's median, so that
# it stays at the leaf level. The cut is 15 um, not 35 as before, since the
# layer rule allows leaf pieces of 15 um below the clock layers, and a register
# 20.5 um from its buffer gave a piece of 20.0 um on M2 (clknet_leaf_80_clk_half,
# run top 13). Leaves are cut again, up to three passes, while any is left so.
proc pin_center {iterm axis} {
  set box [$iterm getBBox]
  return [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]
}

# A session on estimated parasitics passes estimate 1: insert_buffer stops with
# EST-0104 (inconsistent parasitics state) after the group's pins were moved by
# hand unless the parasitics are estimated again in between (detail stage of the
# fourth try of release 1.3).
proc split_leaves {block pass {estimate 0}} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {[[[$iterm getInst] getMaster] isBlock] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach iterm $sinks {
      set far [expr {max($far, abs([pin_center $iterm x] - $driver_x) + abs([pin_center $iterm y] - $driver_y))}]
    }
    if {$far <= [ord::microns_to_dbu 15.0]} continue
    set xs [lmap iterm $sinks { pin_center $iterm x }]
    set ys [lmap iterm $sinks { pin_center $iterm y }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
    set ordered [lsort -command [list apply {{axis a b} { expr {[pin_center $a $axis] - [pin_center $b $axis]} }} $axis] $sinks]
    set cut 1
    set widest 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set gap [expr {[pin_center [lindex $ordered $index] $axis] - [pin_center [lindex $ordered [expr {$index - 1}]] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set low [lrange $ordered 0 [expr {$cut - 1}]]
    set high [lrange $ordered $cut end]
    set driver_at [expr {$axis eq "x" ? $driver_x : $driver_y}]
    set low_at [pin_center [lindex $low [expr {[llength $low] / 2}]] $axis]
    set high_at [pin_center [lindex $high [expr {[llength $high] / 2}]] $axis]
    set group [expr {abs($low_at - $driver_at) > abs($high_at - $driver_at) ? $low : $high}]
    set input [[$driver findITerm A] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $input
    }
    if {$estimate} { estimate_parasitics -placement }
    set middle [expr {[llength $group] / 2}]
    set xs [lsort -integer [lmap iterm $group { pin_center $iterm x }]]
    set ys [lsort -integer [lmap iterm $group { pin_center $iterm y }]]
    insert_buffer -buffer_cell [[$driver getMaster] getName] \
      -load_pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
      -location [list [ord::dbu_to_microns [lindex $xs $middle]] [ord::dbu_to_microns [lindex $ys $middle]]] \
      -buffer_name clknet_far_${pass}_$split -net_name clknet_far_${pass}_$split
    [[lindex $group 0] getNet] setSigType CLOCK
    puts [format "%s: %d of %d registers to a copy of its buffer, %.1f um from it at the farthest" \
      [$net getName] [llength $group] [llength $sinks] [ord::dbu_to_microns $far]]
    incr split
  }
  puts "far leaves split in pass $pass: $split"
  return $split
}

