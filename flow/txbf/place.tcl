source [file dirname [info script]]/read.tcl
read_db $::env(TOP_DIR)/scan.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# scan_en, scan_mode and scan_in are held by case analysis in sign-off only. The flow
# leaves them free, so that the shift paths are timed too and the ports get buffers.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]

# port buffers
# Synthesis buffers go first, so that placement sees the logic as it is. Repair puts
# back what the loads need.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over scan_clk, which the constraints stop in functional mode,
# and the port would drive the scan gating logic directly.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_clk] -buffer_name scan_clk_port -net_name scan_clk_buffered

# clock root
# The clock muxes, the divider registers and the gates between them go one size up
# and are fixed midway between the partitions' clock pins, with free rows around
# them for the root and delay buffers that the tree stage adds. Legalized beside
# the placed logic instead, they ended 20 to 65 um apart, and the divided roots
# took 240 ps (run top 5).
set block [ord::get_db_block]
set muxes {}
foreach net {clk_core clk_half clk_qtr} {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} { lappend muxes [$iterm getInst] }
  }
}
set cluster $muxes
foreach inst [$block getInsts] {
  if {![string match {u_clkrst.half_divided*} [$inst getName]] && ![string match {u_clkrst.qtr_divided*} [$inst getName]]} continue
  lappend cluster $inst
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || $gate in $cluster} continue
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {[$sink getInst] in $muxes && $gate ni $cluster} { lappend cluster $gate }
      }
    }
  }
}
# The gates between a divider's QN and its mux may be none, since the mux is a
# kit cell and synthesis may store either polarity.
if {[llength $cluster] < 5} { error "clock root: expected three muxes and two dividers, found [llength $cluster] cells" }
foreach mux {u_clkrst.u_core_mux.u_mux u_clkrst.u_half_mux.u_mux u_clkrst.u_qtr_mux.u_mux} {
  if {[$block findInst $mux] ni $muxes} { error "clock root: $mux does not drive its clock net" }
}

set pins {}
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  foreach clock {core_clk half_clk qtr_clk} {
    lappend pins [[[$block findInst $beam] findITerm $clock] getBBox]
  }
}
set pin_x [expr {[tcl::mathop::+ {*}[lmap box $pins { $box xCenter }]] / double([llength $pins])}]
set pin_y [expr {[tcl::mathop::+ {*}[lmap box $pins { $box yCenter }]] / double([llength $pins])}]
set row ""
foreach candidate [$block getRows] {
  lassign [$candidate getOrigin] row_x row_y
  if {$row eq "" || abs($row_y - $pin_y) < abs([lindex [$row getOrigin] 1] - $pin_y)} { set row $candidate }
}
lassign [$row getOrigin] row_x center_y
set site [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# The cluster sits in the middle of the free stretch of row around the pins' mean,
# between the SRAMs and the bands kept free at their pin faces.
set low [expr {$center_y - 13 * $row_height}]
set high [expr {$center_y + 14 * $row_height}]
set left [[$block getCoreArea] xMin]
set right [[$block getCoreArea] xMax]
set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
foreach box $boxes {
  if {[$box yMax] <= $low || [$box yMin] >= $high} continue
  if {[$box xMax] <= $pin_x} { set left [expr {max($left, [$box xMax])}] }
  if {[$box xMin] >= $pin_x} { set right [expr {min($right, [$box xMin])}] }
}
set center_x [expr {$row_x + round((($left + $right) / 2.0 - $row_x) / $site) * $site}]
set reach [expr {min(8000, ($right - $left) / 2 - 1600)}]
set widths 0
foreach inst $cluster {
  set master [[$inst getMaster] getName]
  set larger [string map {x1_ASAP7 x3_ASAP7} $master]
  if {![string match DFF* $master]} { set larger [string map {x1_ASAP7 x2_ASAP7} $master] }
  if {$larger ne $master && [llength [get_lib_cells -quiet */$larger]]} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
  }
  incr widths [[$inst getMaster] getWidth]
}
set x [expr {$center_x - ($widths / 2 / $site) * $site}]
foreach inst $cluster {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $center_y
  $inst setPlacementStatus FIRM
  puts "clock root: [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $center_y]"
  incr x [[$inst getMaster] getWidth]
}
odb::dbBlockage_create $block [expr {$center_x - $reach}] [expr {$center_y - 12 * $row_height}] \
  [expr {$center_x + $reach}] $center_y
odb::dbBlockage_create $block [expr {$center_x - $reach}] [expr {$center_y + $row_height}] \
  [expr {$center_x + $reach}] [expr {$center_y + 13 * $row_height}]
puts "clock root: [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y], rows kept free around it until the tree"

# global placement
# Not timing driven: the resizer's rebuffering inside it stops on this design, with an
# assertion in the required-time search while the divided clocks are generated clocks,
# and with RSZ-2008 on a port buffer when they are not. Repair below does the timing.
global_placement -density 0.6
estimate_parasitics -placement

# repair
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100

# detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(TOP_DIR)/place.odb
