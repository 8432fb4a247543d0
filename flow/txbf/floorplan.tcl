source [file dirname [info script]]/read.tcl
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design txbf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set beam [[ord::get_db] findMaster txbf_beam]
set sram [[ord::get_db] findMaster fakeram_256x64]

# die from the partition outline
# Two partitions above the spine and two below, 12 um channels, a 72 um spine and
# a 32 um strip east of the north-east copy for the keep-out.
set channel [expr {12 * $dbu}]
set spine [expr {72 * $dbu}]
set strip [expr {32 * $dbu}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set beam_width [$beam getWidth]
set beam_height [$beam getHeight]
set core_height [expr {2 * $beam_height + 2 * $channel + $spine}]
set core_height [expr {(($core_height + $row_height - 1) / $row_height) * $row_height}]

# A margin of two rows all round keeps the outer rails, and the grid's ends, clear of
# the pins on the die edge.
set margin [expr {2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# m5 offsets of the copies
# All partition pins are on M5 at a common residue of the track pitch. R0 and MX keep
# pin x, MY and R180 map it to width - x, so each pair gets its own origin residue.
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_origin [expr {round(0.012 * $dbu)}]
set residues {}
foreach mterm [$beam getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      dict set residues [expr {(([$box xMin] + [$box xMax]) / 2) % $m5_pitch}] 1
    }
  }
}
if {[dict size $residues] != 1} {
  error "partition M5 pins sit at [dict size $residues] residues of the track pitch, expected one"
}
set pin_residue [dict keys $residues]
set same_residue [expr {($m5_origin - $pin_residue) % $m5_pitch}]
set mirror_residue [expr {($m5_origin - $beam_width + $pin_residue) % $m5_pitch}]
set west_x [expr {$margin + (($same_residue - $margin) % $m5_pitch)}]
set east_limit [expr {$west_x + $beam_width + $channel}]
set east_x [expr {$east_limit - (($east_limit - $mirror_residue) % $m5_pitch)}]

set core_width [expr {$east_x + $beam_width + $strip - $margin}]
set core_width [expr {(($core_width + $site_width - 1) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_um [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($die_width - $margin) / $dbu}] [expr {double($die_height - $margin) / $dbu}]]

initialize_floorplan -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area $core_um -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# partitions
set north_y [expr {$die_height - $margin - $beam_height}]
foreach {name x y orient} [list \
    u_beam0 $west_x $north_y R0 \
    u_beam1 $east_x $north_y MY \
    u_beam2 $west_x $margin MX \
    u_beam3 $east_x $margin R180] {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# sram row
# One row on the spine's centreline, pins (west edge, M4) towards a 4 um band. The y
# origin is a multiple of 2.16 um, where the rows (0.27) and the M4 tracks that the
# pins sit on (0.048 from 0.012) meet.
set sram_grid [expr {round(2.16 * $dbu)}]
set sram_y [expr {round(($die_height - [$sram getHeight]) / 2.0 / $sram_grid) * $sram_grid}]
set slopes {}
set scatters {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} continue
  set name [$inst getName]
  if {[regexp {(?:slope|table)\D*(\d+)} $name -> index]} {
    lappend slopes [list $index $inst]
  } elseif {[regexp {scatter\D*(\d+)} $name -> index]} {
    lappend scatters [list $index $inst]
  } else {
    error "SRAM $name is neither a slope table nor a scatter buffer"
  }
}
if {[llength $slopes] != 2 || [llength $scatters] != 8} {
  error "expected 2 slope and 8 scatter SRAMs, found [llength $slopes] and [llength $scatters]"
}

# slope tables beside the ingress
set sram_x {}
foreach entry [lsort -integer -index 0 $slopes] x_um {22 43} {
  dict set sram_x [lindex $entry 1] [expr {round($x_um * $dbu)}]
}

# scatter pairs
# SRAMs j and j + 4 store the same slots and sit side by side at 21 um pitch. The
# four pairs spread from x = 84 um to an egress band of 10 um at the east end, and the
# combine's last stage takes the gaps between them.
set pair_first [expr {84 * $dbu}]
set pair_inner [expr {21 * $dbu}]
set pair_pitch [expr {($die_width - $margin - 10 * $dbu - $pair_first - $pair_inner - [$sram getWidth]) / 3}]
foreach entry [lsort -integer -index 0 $scatters] {
  lassign $entry index inst
  dict set sram_x $inst [expr {$pair_first + ($index % 4) * $pair_pitch + ($index / 4) * $pair_inner}]
}
dict for {inst x} $sram_x {
  set x [expr {($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($sram_y) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set band_x [expr {$x - round(4 * $dbu)}]
  set band [odb::dbBlockage_create $block $band_x $sram_y $x [expr {$sram_y + [$sram getHeight]}]]
  $band setSoft
}

# keep-out
# The 30 x 30 um at the north-east corner hold no cells, rows, rails, straps or M1 to
# M6 routing. M7 is blocked too until the grid is built, so that no strap is drawn there.
set keepout [list [expr {$die_width - $margin - 30 * $dbu}] [expr {$die_height - $margin - 30 * $dbu}] $die_width $die_height]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / $site_width}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
  }
}

# taps, rows cut around the macros
# Four rows go above and below each macro. The grid's M5 straps stop 1 um short of
# the partitions, and the rows within that band got no strap via over the
# partitions' width, so that cells there dropped 4.35% on VDD (run top 6).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
# Evenly spread on whole tracks between lo and hi (um) along one edge.
proc place_edge {names edge layer lo hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
    set size [list 0.2 [expr {double([$tech_layer getWidth]) / $dbu}]]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set size [list [expr {double([$tech_layer getWidth]) / $dbu}] 0.2]
  }
  set first [expr {int(ceil((round($lo * $dbu) - $origin) / double($step)))}]
  set last [expr {int(floor((round($hi * $dbu) - $origin) / double($step)))}]
  set count [llength $names]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} {
    error "$count pins do not fit on $tracks $layer tracks of the $edge edge"
  }
  set stride [expr {$count > 1 ? min(8, ($tracks - 1) / ($count - 1)) : 1}]
  set start [expr {$first + ($tracks - 1 - $stride * ($count - 1)) / 2}]
  foreach name $names {
    set at [expr {double($origin + $start * $step) / $dbu}]
    switch $edge {
      west  { set location [list 0.1 $at] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - 0.1}] $at] }
      south { set location [list $at 0.1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr start $stride
  }
}

# Interleaves the names on two layers over one span.
proc place_pair {names edge layers lo hi} {
  set even {}
  set odd {}
  foreach {a b} $names {
    lappend even $a
    if {$b ne ""} { lappend odd $b }
  }
  place_edge $even $edge [lindex $layers 0] $lo $hi
  place_edge $odd $edge [lindex $layers 1] $lo $hi
}

proc bus {name width {from 0}} {
  set bits {}
  for {set i $from} {$i < $from + $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

set spine_lo [expr {double($margin + $beam_height + $channel) / $dbu + 1}]
set spine_hi [expr {double($die_height - $margin - $beam_height - $channel) / $dbu - 1}]

# west: ingress, north beams above the handshake and south beams below
place_pair [concat [lreverse [bus ing_data 64 64]] ing_valid ing_ready ing_sob ing_eob [lreverse [bus ing_data 64]]] \
  west {M4 M6} $spine_lo $spine_hi

# east: egress, element 0 at the top
place_pair [concat [lreverse [bus egr_data 256 256]] egr_valid [lreverse [bus egr_data 256]]] \
  east {M4 M6} $spine_lo $spine_hi

# south channel: clocks, resets and div_sync on M5
set channel_lo [expr {double($west_x + $beam_width) / $dbu + 1}]
set channel_hi [expr {double($east_x) / $dbu - 1}]
place_edge {reg_rst_n reg_clk scan_clk core_clk div_sync core_rst_n} south M5 $channel_lo $channel_hi

# south, over the partitions on M7: register port under the west copy, scan under the east one
place_edge [concat csr_req csr_we csr_ack [bus csr_addr 16] [bus csr_wdata 32] [bus csr_rdata 32]] \
  south M7 [expr {double($west_x) / $dbu + 4}] [expr {double($west_x + $beam_width) / $dbu - 4}]
set scan_pins {scan_mode scan_en}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $scan_pins south M7 [expr {double($east_x) / $dbu + 4}] [expr {double($east_x + $beam_width) / $dbu - 4}]

puts "die [expr {double($die_width) / $dbu}] x [expr {double($die_height) / $dbu}] um, partition [expr {double($beam_width) / $dbu}] x [expr {double($beam_height) / $dbu}] um"
puts "west copies at x = [expr {double($west_x) / $dbu}] um, east copies at x = [expr {double($east_x) / $dbu}] um"
write_db $::env(TOP_DIR)/floorplan.odb
