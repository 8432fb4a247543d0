source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(TOP_DIR)/place.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6

# srams off the tree
# The tree builder would put the SRAMs on a macro tree of their own. Each SRAM
# clock pin is taken off and joins a leaf of the register tree afterwards.
set sram_peers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set peers {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend peers [[$iterm getInst] getName] }
  }
  if {![llength $peers]} { error "[$inst getName]: no register shares its clock net" }
  dict set sram_peers [$inst getName] $peers
  $pin disconnect
}

# partition pins off the tree
# The tree builder would hang the partitions on a macro tree and balance it
# against the registers by its own rule. Each partition clock pin gets a branch of
# its own from the root instead, after the tree.
set beams {u_beam0 u_beam1 u_beam2 u_beam3}
foreach beam $beams {
  foreach clock {core_clk half_clk qtr_clk} {
    [[$block findInst $beam] findITerm $clock] disconnect
  }
}

# clock tree
# No wire rule while the tree is built and repaired, since repair_timing stops
# with ODB-0445 on one. The rule goes on at the end.
# Leaf clusters are kept within 15 um and 16 sinks, and long branches get a buffer
# every 40 um: with the defaults, some leaf buffers stood up to 45 um from their
# registers and the clock slew reached 155 ps at the typical corner after routing
# (run top 5). At 25 um, leaf nets ran straight for up to 46 um on M2 and M3,
# 289 um of them in pieces over the 15 um that the layer rule allows (run top 10,
# global route); at 15 um, 85 um (run top 11).
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_max_diameter 15 \
  -sink_clustering_size 16 -distance_between_buffers 40 -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# The rows kept free beside the clock root open for its root and delay buffers.
set root [[[$block findNet clk_core] getFirstOutput] getInst]
lassign [$root getLocation] root_x root_y
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$blockage isSoft] || abs($box_x - $root_x) > 10000 || abs($box_y - $root_y) > 10000} continue
  puts "clock root: rows from [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] opened"
  odb::dbBlockage_destroy $blockage
}

# registers on branch nets
# The tree builder hangs a few registers directly on nets that drive other tree
# buffers. Such a net spans up to 200 um, and a register on it sees its far end:
# u_combine.north[2][16] on clknet_3_0__leaf_clk_half, a BUFx12 driving 15 leaf
# buffers and two registers over 36 x 68 um, reached 93.3 ps of clock slew at the
# typical corner against 60 (run top 8). Each such register, or each group of them
# within 15 um of its first, gets a leaf buffer of its own on the branch net at
# the group's median. Moving them onto a nearby leaf net instead stopped with
# EST-0104 once the tree's parasitics were estimated.
proc clock_sinks {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc median_location {iterms} {
  set xs [lsort -integer [lmap iterm $iterms { [$iterm getBBox] xCenter }]]
  set ys [lsort -integer [lmap iterm $iterms { [$iterm getBBox] yCenter }]]
  set middle [expr {[llength $iterms] / 2}]
  return [list [ord::dbu_to_microns [lindex $xs $middle]] [ord::dbu_to_microns [lindex $ys $middle]]]
}

# A new buffer of the given size takes the given sinks from the net that drives them
# and stands at their median; its net is typed as a clock net.
proc leaf_for {iterms master label} {
  insert_buffer -buffer_cell $master -load_pins [lmap iterm $iterms { iterm_pin $iterm }] \
    -location [median_location $iterms] -buffer_name $label -net_name $label
  [[lindex $iterms 0] getNet] setSigType CLOCK
}

set added 0
foreach net [$block getNets] {
  if {![regexp {^clknet_.*_(clk_[a-z]+)$} [$net getName] -> tree]} continue
  lassign [clock_sinks $net] buffers sinks
  if {![llength $buffers] || ![llength $sinks]} continue
  set groups {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set first [[lindex [lindex $groups $index] 0] getBBox]
      if {abs([$box xCenter] - [$first xCenter]) + abs([$box yCenter] - [$first yCenter]) <= [ord::microns_to_dbu 15.0]} {
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $iterm] }
  }
  foreach group $groups {
    leaf_for $group BUFx8_ASAP7_75t_L clknet_sink_$added
    incr added
  }
}
puts "registers on branch nets: $added new leaf buffers"

# long leaves
# A leaf net whose registers span more than 30 um, half-perimeter, is split in
# two along its longer side, and the second half gets a copy of the leaf buffer on
# the same input net, so that both halves stay at the leaf level (clknet_leaf_77
# of qtr_clk spanned 78 um, run top 8, and leaves of 30 to 54 um ran straight
# past the layer rule's 15 um, run top 10).
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  lassign [clock_sinks $net] buffers sinks
  if {[llength $buffers] || [llength $sinks] < 4} continue
  set xs [lmap iterm $sinks { [$iterm getBBox] xCenter }]
  set ys [lmap iterm $sinks { [$iterm getBBox] yCenter }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= [ord::microns_to_dbu 30.0]} continue
  set driver [net_driver $net]
  set key [expr {$dx >= $dy ? "xCenter" : "yCenter"}]
  set ordered [lsort -command [list apply {{key a b} { expr {[[$a getBBox] $key] - [[$b getBBox] $key]} }} $key] $sinks]
  set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set input [[$driver findITerm A] getNet]
  foreach iterm $half {
    $iterm disconnect
    $iterm connect $input
  }
  leaf_for $half [[$driver getMaster] getName] clknet_split_$split
  incr split
}
puts "long leaves split: $split"
estimate_parasitics -placement

# leaf buffers among their registers
# The tree builder left the register block's leaf buffers in one column up to 44 um
# from their registers, and the clock slew reached 81.6 ps at the typical corner
# after routing (run top 6). Each buffer that drives registers only is moved to the
# median of its loads, if it stands more than 5 um from it, and legalized there.
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set xs {}
      break
    }
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {$driver eq "" || ![llength $xs]} continue
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set box [$driver getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set distance [expr {abs($x - [$box xMin] - $width / 2) + abs($y - [$box yMin] - $height / 2)}]
  if {$distance <= [ord::microns_to_dbu 5.0]} continue
  $driver setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  incr moved
}
puts "leaf buffers moved to their registers: $moved"

# dummy loads beside their buffers
# The tree builder's dummy loads, inverters with no output that balance a leaf's
# load, can stand far from the leaf: clkload58 stood 28 um from the buffer and
# registers of clknet_4_5_0_clk_reg, whose wire to it ran 24.9 um straight on M2,
# past the layer rule's 15 um (release 1.1). Each one more than 5 um from the
# buffer that drives it is moved beside it.
set beside 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set input ""
  set loose 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loose 0 }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
  }
  if {!$loose || $input eq "" || [$input getSigType] ne "CLOCK"} continue
  set driver [net_driver $input]
  if {$driver eq ""} continue
  set box [$driver getBBox]
  set own [$inst getBBox]
  set dx [expr {([$own xMin] + [$own xMax] - [$box xMin] - [$box xMax]) / 2}]
  set dy [expr {([$own yMin] + [$own yMax] - [$box yMin] - [$box yMax]) / 2}]
  if {abs($dx) + abs($dy) <= [ord::microns_to_dbu 5.0]} continue
  $inst setLocation [$box xMax] [$box yMin]
  incr beside
}
puts "dummy loads moved beside their buffers: $beside"
detailed_placement
estimate_parasitics -placement

# srams on the register trees
# Each SRAM clock pin gets a leaf buffer of its own beside it, a copy of the
# driver of the leaf, among those of the registers that shared its clock net,
# that stands nearest the pin, on that driver's input net, so that the SRAM is
# clocked at the leaf level of its peers. A buffer inserted at the pin behind
# the leaf put the SRAM one stage and a long wire after its peers: the clock of
# u_scatter.g_sram[6] came 122.3 ps after the earliest half_clk register at SS,
# against a skew limit of 100 (run top 8), and the SRAMs' pins took hold
# buffers. An SRAM that joined a leaf within 15 um, as before, put its 25 fF
# clock pin on a BUFx8 sized for 16 registers of 0.5 fF each: the four SRAMs
# that did so gave the four slowest leaves of the release 1.3 run, 44.5 to 60.0
# ps of clock slew at TT, against 23.1 ps at the slowest leaf without one.
set copies {}
dict for {name peers} $sram_peers {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set nearest ""
  set best 1e30
  foreach peer $peers {
    set net [[[$block findInst $peer] findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [string match clknet_sink_* [$net getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} { error "$name: no driven leaf among its peers" }
  set driver [net_driver $nearest]
  $pin connect [[$driver findITerm A] getNet]
  dict set copies $name [[$driver getMaster] getName]
  puts [format "%s clock from %s, driver %.1f um away" $name [$nearest getName] [ord::dbu_to_microns $best]]
}
estimate_parasitics -placement

set index 0
dict for {name master} $copies {
  leaf_for [list [[$block findInst $name] findITerm clk]] $master clknet_sram_$index
  incr index
}
puts "SRAM clock pins with a leaf buffer of their own: $index"
estimate_parasitics -placement

# dividers at the root
# The divider registers come off the core tree onto the clock mux's own net, so
# that the divided clocks start at the root and the core tree is later than them
# by their clock-to-output alone.
set core_net [$block findNet clk_core]
set dividers {}
foreach inst [$block getInsts] {
  if {![string match {u_clkrst.half_divided*} [$inst getName]] && ![string match {u_clkrst.qtr_divided*} [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $core_net
  lappend dividers [$inst getName]
}
if {[llength $dividers] != 2} { error "expected the two divider registers, found: $dividers" }
estimate_parasitics -placement

# root buffers
# The clock muxes are small gates. Each drives the dividers, if any, and one large
# buffer, whose net feeds the tree and the partition branches.
set roots {}
foreach clock {core_clk half_clk qtr_clk} net {clk_core clk_half clk_qtr} {
  set loads {}
  set driver ""
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $dividers} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${clock}_root -net_name ${clock}_root
  dict set roots $clock [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}
estimate_parasitics -placement

# partition branches
# Each pin hangs on the clock's root net through a buffer at the root and one
# beside the pin. The partition's own tree then adds its insertion delay, so
# a pin is due that much ahead of the top's registers. The pins of one copy must
# also see core, half and qtr together, since the partition balances its three
# clocks from its pins.
set beam_lib [lsearch -inline $::env(TOP_LIBS_SLOW) *txbf_beam_slow.lib]
foreach beam $beams {
  foreach clock {core_clk half_clk qtr_clk} {
    [[$block findInst $beam] findITerm $clock] connect [$block findNet [dict get $roots $clock]]
  }
}
estimate_parasitics -placement

set branches {}
foreach beam $beams {
  foreach clock {core_clk half_clk qtr_clk} {
    set net [$block findNet [dict get $roots $clock]]
    set pin [[$block findInst $beam] findITerm $clock]
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $beam/$clock] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${beam}_${clock}_root -net_name ${beam}_${clock}_branch
    lappend branches [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $beam/$clock]] -filter "direction == output"]]]
    set box [$pin getBBox]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $beam/$clock] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name ${beam}_${clock}_pin -net_name ${beam}_${clock}_pin
  }
}
estimate_parasitics -placement

# one insertion target
# Most of the top's registers are on qtr_clk and half_clk, and core_clk has only a
# few dozen, so the trees differ in depth. The target is the latest tree's mean
# arrival at the top's registers, or the latest arrival that a partition's
# registers can have through their branch, whichever is later, at the slow
# corner. With the top's mean alone, the partitions' registers came about 50 ps
# after the top's (run top 6), against a crossing-skew limit of 60 ps.
set target 0.0
foreach clock {core_clk half_clk qtr_clk} {
  puts [format "%s mean arrival %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
  set target [expr {max($target, [mean_clock_arrival $clock slow])}]
  foreach beam $beams {
    set through [expr {[pin_arrival $beam/$clock $clock slow] + [beam_insertion $beam_lib $clock]}]
    puts [format "%s/%s: partition registers at %.1f ps at the latest" $beam $clock $through]
    set target [expr {max($target, $through)}]
  }
}
puts [format "insertion target %.1f ps at the slow corner" $target]

# A chain of buffers ahead of each tree of the top's own registers brings its mean
# arrival to the target. The core_clk tree is aimed 20 ps ahead of it. Its
# registers, in the clock and reset unit, exchange data with the top's qtr_clk and
# half_clk registers. In release 1.1 (target 531.2 ps) they came at 515 ps at SS
# once routed, the egress's qtr_clk registers from 454 to 498 ps (median 474), so
# that the pair u_clkrst.core_reset_n to u_egress.egr_data[319] missed the
# crossing-skew limit of 60 ps by 0.7 ps and gave the top's worst setup path
# (+12.6 ps); the ingress's qtr_clk registers that they capture from came 43.8 ps
# before them, and the scatter's half_clk registers 4.8 to 29.7 ps before them.
set lead [dict create core_clk 20.0 half_clk 0.0 qtr_clk 0.0]
foreach clock {core_clk half_clk qtr_clk} {
  set loads {}
  foreach iterm [[$block findNet [dict get $roots $clock]] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $branches} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  delay_until {expr {$target - [dict get $lead $clock] - [mean_clock_arrival $clock slow]}} {
    if {$count == 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name ${clock}_delay_0 -net_name ${clock}_delay_0
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] \
        -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_$count
    }
  } $clock
}

# Chains of buffers beside the pins delay the early ones.
foreach beam $beams {
  set due 0.0
  foreach clock {core_clk half_clk qtr_clk} {
    set due [expr {max($due, $target - [beam_insertion $beam_lib $clock], [pin_arrival $beam/$clock $clock slow])}]
  }
  foreach clock {core_clk half_clk qtr_clk} {
    set box [[[$block findInst $beam] findITerm $clock] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    delay_until {expr {$due - [pin_arrival $beam/$clock $clock slow]}} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $beam/$clock] -location $location \
        -buffer_name ${beam}_${clock}_delay_$count -net_name ${beam}_${clock}_delay_$count
    } "$beam/$clock, due at [format %.1f $due] ps,"
  }
}
trim_pins slow -placement
report_arrivals stdout
dict for {clock net} $roots {
  set driver [get_full_name [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]]
  puts [format "%s root buffer %s: %.1f ps at the slow corner" $clock $driver [pin_arrival $driver $clock slow]]
}
detailed_placement
estimate_parasitics -placement

# constraints with the tree
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# setup repair
# This session holds the slow corner alone. With both corners loaded, the divided
# clocks take the slow corner's latency up to the dividers at the fast one too, and
# hold repair would pad every core-to-divided path by their difference. Hold is
# repaired in a session of its own at the fast corner.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(TOP_DIR)/cts_setup.odb
