source [file dirname [info script]]/load.tcl

read_db $build/5_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# targets of the floorplan and scan
# The core is sized from the synthesized cells. Placement drops the synthesis
# buffers and repair adds its own, so the placed figure is held to 3 points
# either side of the target.
set target_utilization 0.58
set utilization_band {0.55 0.61}
set target_aspect 2.0
set aspect_tolerance 0.01
set target_layer M5
set target_pin_tracks 2
set target_chains 8

# flow settings
check "settings utilization" [expr {$utilization == $target_utilization}] "$utilization, target $target_utilization"
check "settings aspect" [expr {$aspect == $target_aspect}] "$aspect, target $target_aspect"
check "settings pin layer" [expr {$pin_layer eq $target_layer && $pin_pitch_tracks == $target_pin_tracks}] \
  "$pin_layer every $pin_pitch_tracks tracks"
check "settings routing layers" [expr {[lindex $signal_layers end] eq $target_layer && [lindex $clock_layers end] eq $target_layer \
  && $supply_layer eq $target_layer && [lindex $signal_layers 0] in {M1 M2 M3 M4 M5}}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -], supply $supply_layer"
check "settings chains" [expr {$scan_chains == $target_chains}] "$scan_chains chains"

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$cell_area / ($core_width * $core_height)}]
check "aspect" [expr {abs($core_width / $core_height - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "core %.3f x %.3f um, %.4f" $core_width $core_height [expr {$core_width / $core_height}]]
check "utilization" [expr {$placed >= [lindex $utilization_band 0] && $placed <= [lindex $utilization_band 1]}] \
  [format "%.2f%% of the core in cells, band %.0f%% to %.0f%%" [expr {100 * $placed}] \
    [expr {100 * [lindex $utilization_band 0]}] [expr {100 * [lindex $utilization_band 1]}]]

# signal pins
set layer [$tech findLayer $target_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set placed_pins {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
  if {[llength $boxes] != 1} {
    lappend misplaced "[$bterm getName] has [llength $pins] pins"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$box getTechLayer] getName] ne $target_layer} {
    lappend misplaced "[$bterm getName] on [[$box getTechLayer] getName]"
  } elseif {[$box yMin] != [$die yMin]} {
    lappend misplaced "[$bterm getName] off the south edge"
  } elseif {($x - $origin) % $step != 0} {
    lappend misplaced "[$bterm getName] off the track grid"
  } else {
    lappend placed_pins [list $x [$bterm getName]]
  }
}
check "pins on $target_layer south" [expr {[llength $misplaced] == 0}] \
  "[llength $placed_pins] on tracks at the south edge[expr {[llength $misplaced] ? ", [join [lrange $misplaced 0 4] {, }]" : ""}]"
set crowded {}
set previous ""
foreach item [lsort -integer -index 0 $placed_pins] {
  lassign $item x name
  if {$previous ne "" && (($x - $previous) % ($target_pin_tracks * $step) != 0 || $x - $previous < $target_pin_tracks * $step)} {
    lappend crowded $name
  }
  set previous $x
}
check "pin pitch" [expr {[llength $crowded] == 0}] \
  "neighbours $target_pin_tracks tracks ([microns [expr {$target_pin_tracks * $step}]] um) or a multiple apart[expr {[llength $crowded] ? ", not at [join [lrange $crowded 0 4] {, }]" : ""}]"

# supply and layers
set top_level [$layer getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set wire_layer [$wire getTechLayer]
      if {[$wire isVia]} continue
      if {[$wire_layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
check "grid up to $target_layer" [expr {[llength $high] == 0 && [llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $target_layer}] \
  "supply pins on [lsort -unique $supply_pins], [llength [lsort -unique $high]] nets above $target_layer"

# scan chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set flops [$inst getName] 0 }
  if {[string match DFF* $master] || [string match SDFL* $master]} { lappend plain [$inst getName] }
}

proc successors {net} {
  global scan_out
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[successors [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

set chains 0
set lengths {}
set broken {}
for {set chain 0} {1} {incr chain} {
  set input [$block findBTerm "$scan_in\[$chain\]"]
  if {$input eq "NULL"} break
  incr chains
  set net [$input getNet]
  set length 0
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [successors $net]}]
    if {[llength $next] != 1} {
      lappend broken "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "$scan_out\[$chain\]"} { lappend broken "chain $chain ends at $item" }
      break
    }
    set name [$item getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend broken "chain $chain meets $name twice"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
check "chains" [expr {$chains == $target_chains && [llength $broken] == 0}] \
  "$chains chains of [join $lengths { }] flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"
check "flops on chains" [expr {$unchained == 0 && [llength $plain] == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, $unchained off the chains, [llength $plain] without scan"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
