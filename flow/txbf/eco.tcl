source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/leaves.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/shift_trim.tcl
set step $::env(TOP_ECO_STEP)

# rounds
# The first round starts from the routed database and its extraction, and the
# second from the first round's. The clock step belongs to the first round.
set base $::env(TOP_ECO_BASE)
set first [expr {$base eq "final"}]
set output $::env(TOP_ECO_OUT)
set inputs [dict create clock final.odb setup [expr {$first ? "eco_clock.odb" : "$base.odb"}] \
  hold eco_setup.odb shift eco_hold.odb route eco_shift.odb report $output.odb]
read_db $::env(TOP_DIR)/[dict get $inputs $step]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6
set block [ord::get_db_block]

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

# A net with neither wire nor guides would reach the router unrouted, so such a
# net stops the stage before it.
proc check_routable {block} {
  set bare {}
  foreach net [signal_nets $block] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    lappend bare [$net getName]
  }
  if {[llength $bare]} { error "[llength $bare] nets have neither wire nor guides: [lrange $bare 0 9]" }
}

proc report_slack {report} {
  set out [open $report a]
  puts $out [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $::env(TOP_CORNERS) $::mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $out
}

set mode func
if {$step eq "shift" || ($step eq "report" && $::env(TOP_ECO_MODE) eq "shift")} { set mode shift }
set sdc [expr {$mode eq "shift" ? $::env(TOP_SHIFT_SDC) : $::env(TOP_SDC)}]

# slack on the ECO's own extraction, one corner and one mode a session
if {$step eq "report"} {
  foreach corner $::env(TOP_CORNERS) {
    read_spef -corner $corner $::env(TOP_DIR)/$output.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set report $::env(TOP_DIR)/reports/${output}_$::env(TOP_CORNERS)_$mode.rpt
  close [open $report w]
  report_slack $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
  puts [exec head -1 $report]
  exit
}

# routing
# Nothing is extracted ahead of the router. extract_parasitics rewrites the wire
# of every routed net without the router's patches, and a router that read such
# a database broke connectivity on 594 nets and crashed (checkConnectivity break).
# The router can stop with DRT-1231, a pin without an access point, on a cell
# that the ECO left in place with every wire kept (u_egress.egr_data[15]/SE in
# the release 1.4 run, in some sessions and not in others on the same
# database). The make rule then runs this step again in a new session, with
# the cell named in the file TOP_ECO_REROUTE, and the wires of its nets are
# destroyed ahead of the route. A second route in the session that met the
# stop ended at 320 violations in the hold-cell channels beside the SRAMs'
# pin faces, whether it rerouted that cell's nets, every signal net on the
# ECO's guides or the whole top from a full global route.
if {$step eq "route"} {
  if {[file exists $::env(TOP_ECO_REROUTE)]} {
    set reroute [open $::env(TOP_ECO_REROUTE)]
    foreach name [split [string trim [read $reroute]] "\n"] {
      set unrouted {}
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; lappend unrouted [$net getName] }
      }
      puts "eco route after DRT-1231 on $name: wires of $unrouted destroyed"
    }
    close $reroute
  }
  check_routable $block
  detailed_route -output_drc $::env(TOP_DIR)/reports/${output}_drc.rpt -droute_end_iter 12 -verbose 1
  check_antennas -report_file $::env(TOP_DIR)/reports/${output}_antennas.rpt

  # fill
  filler_placement [concat {*}[lmap vt {L SL} {
    lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }
  }]]
  global_connect
  check_placement -verbose

  # outputs
  write_db $::env(TOP_DIR)/$output.odb
  write_def $::env(TOP_DIR)/$output.def
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern {TAPCELL_* DECAP* FILLER*} {
        if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
      }
    }
  }
  write_verilog -remove_cells $physical $::env(TOP_DIR)/$output.v

  # parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(TOP_DIR)/$output.spef
  exit
}

# extracted parasitics of the routed top
foreach corner $::env(TOP_CORNERS) {
  read_spef -corner $corner $::env(TOP_DIR)/$base.spef
}

# constraints of the session's mode, scan held as at sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set report $::env(TOP_DIR)/reports/${output}_$step.rpt
set out [open $report w]
puts $out "before, on the routed extraction"
close $out
report_slack $report

# state before
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set before_nets {}
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}

# repair
# The edits go between the ends of an incremental global route, which gives
# guides to the nets of new and moved cells. A resized cell's nets keep theirs,
# which still cover its pins.
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
# The extraction stays on every net the repair changes (a new net has none), so
# setup is mended by sizing alone and hold buffers take a margin.
if {$step eq "clock"} {
  # The detail stage cuts the far leaves ahead of its full global route; this
  # step cuts any that the routed database still has.
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![split_leaves $block $pass]} break
  }
} elseif {$step eq "setup"} {
  repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -verbose
} else {
  # The shift step sizes the scan clock's trim cells again, on this extraction,
  # ahead of its hold repair.
  if {$step eq "shift"} { trim_shift_clock [shift_trims] {} }
  repair_hold 7
}

# legalize new and resized cells
# New cells keep a site free on each side, so that no pin of an untouched
# neighbour loses its access points.
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend fresh [$inst getName] }
}
if {[llength $fresh]} {
  set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} { incr resized }
}

# cells beside new cells
set rows {}
foreach inst [$block getInsts] {
  dict lappend rows [lindex [$inst getLocation] 1] $inst
}
set near {}
foreach name $fresh {
  set box [[$block findInst $name] getBBox]
  foreach inst [dict get $rows [$box yMin]] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - 500 || [$other xMin] > [$box xMax] + 500} continue
    dict set near [$inst getName] 1
  }
}

# wires of changed nets
# A net whose pins were added, removed, resized, moved or flipped loses its
# whole wire, and so does every signal net of a cell beside a new one, whose
# pins might otherwise lose their access points (DRT-1231). A port's pins
# count among the net's.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set pins [net_pins $net]
  set beside 0
  if {[$net getSigType] ne "CLOCK"} {
    foreach pin $pins {
      if {[llength $pin] > 1 && [dict exists $near [lindex $pin 0]]} { set beside 1; break }
    }
  }
  if {!$beside && [dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}

global_route -end_incremental -verbose
check_routable $block

set out [open $report a]
puts $out [format "eco %s: %d cells added, %d resized; %d nets to route" $step [llength $fresh] $resized $rerouted]
puts $out "after, extraction of the unchanged nets"
close $out
report_slack $report
puts [exec cat $report]

write_db $::env(TOP_DIR)/eco_$step.odb
