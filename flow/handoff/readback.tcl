source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count $::env(HANDOFF_THREADS)

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set level $::env(HANDOFF_LEVEL)
set netlist $level/$design.v
set abstract $level/$design.lef
set model $level/${design}_$corner.lib
set spef $level/${design}_$corner.spef
set sdc $level/${design}_$corner.$mode.sdc

foreach file [list $netlist $abstract $model $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

# netlist on the kit and macro views
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design $design

set cells [get_cells *]
set unmodelled [lmap cell $cells { if {[$cell liberty_cell] ni {NULL {}}} continue; get_full_name $cell }]
if {[llength $unmodelled]} { error "[llength $unmodelled] instances have no Liberty cell, such as [lrange $unmodelled 0 4]" }
set placed [llength [[ord::get_db_block] getInsts]]
if {$placed != [llength $cells]} { error "the netlist links [llength $cells] instances in STA and $placed in the database" }

# parasitics
# A driver that the SPEF leaves out counts only when its net has a load. Clock
# tree dummy loads and unread inputs drive nothing.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $annotation -> count names partial partial_names]} {
  error "unparsed annotation report:\n$annotation"
}
set bare {}
foreach name [concat $names $partial_names] {
  set pin [sta::find_pin $name]
  if {$pin in {{} NULL}} { error "annotation report names $name, which is no pin" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {{} NULL}} continue
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} { lappend bare $name }
}
if {$partial > 0 || [llength $bare]} {
  error "[llength $bare] loaded drivers lack parasitics ($partial partly), such as [lrange $bare 0 4]"
}

# constraints on their own
# The hand-off SDC must read where the sign-off tool is absent, so it may
# neither source a file nor call the sign-off SDC procs, and the session has
# neither. source is refused while the SDC is read.
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\M} $text]} { error "$sdc sources a file" }
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
  if {[string first $word $text] >= 0} { error "$sdc names $word of the sign-off tool" }
}
proc signoff_procs {} {
  concat [info commands ::at_mean_arrival] [info commands ::mean_clock_arrival] [namespace exists ::clock_arrival]
}
if {[signoff_procs] ne "0"} { error "the sign-off SDC procs are defined before $sdc is read" }
rename ::source ::readback_source
proc ::source {args} { error "$::sdc sources [lindex $args end]" }
# An object that the SDC names and the netlist lacks is only a warning in
# OpenSTA, so the read's messages are captured and searched.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set messages [sta::redirect_string_end]
rename ::source {}
rename ::readback_source ::source
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^.*(?:not found|\[ERROR ).*$} $messages]
if {[llength $unmatched]} { error "$sdc: [llength $unmatched] unmatched objects or errors, such as [lindex $unmatched 0]" }
if {$failed} { error $message }
if {[signoff_procs] ne "0"} { error "the sign-off SDC procs are defined after $sdc is read" }

# timing
if {![llength [all_clocks]]} { error "$sdc creates no clock" }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { error "$sdc leaves [get_name $clock] ideal" }
}

# The report takes its name only once every check has passed.
set report $::env(HANDOFF_REPORT).part
set out [open $report w]
puts $out "$design $corner $mode: [llength $cells] instances, $count drivers without parasitics and none of them loaded"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $side]
    if {![llength $paths]} { error "no $side path is timed on $name" }
    puts $out [format "%-10s %s slack %.1f" $name $side [get_property [lindex $paths 0] slack]]
  }
}
foreach {side check} {max setup min hold} {
  puts $out [format "worst %s slack %.3f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
# The worst hold from a data input, which the chip's timing at the pins rests
# on, is reported beside the worst of all paths.
set inputs [all_inputs -no_clocks]
set paths [find_timing_paths -from $inputs -path_delay min]
if {![llength $paths]} { error "no hold path is timed from a data input" }
set start [get_property [lindex $paths 0] startpoint]
puts $out [format "worst hold slack from an input %.3f ps at %s" [get_property [lindex $paths 0] slack] [get_full_name $start]]
close $out
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# own abstract and model
# Both are read after the link, so that the block's ports are known, and each
# must carry exactly those ports.
set ports [lmap port [get_ports *] { get_full_name $port }]
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} { error "$abstract holds no block named $design" }
if {[$master getWidth] <= 0 || [$master getHeight] <= 0} { error "$abstract gives $design no size" }
set pins [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]
if {[lsort $pins] ne [lsort $ports]} {
  error "$abstract pins differ from the netlist ports: [llength $pins] against [llength $ports]"
}

read_liberty $model
set library [sta::find_liberty ${design}_$corner]
if {$library eq "NULL"} { error "$model holds no library ${design}_$corner" }
set cell [$library find_liberty_cell $design]
if {$cell eq "NULL"} { error "$model holds no cell $design" }
foreach port $ports {
  if {[$cell find_liberty_port $port] eq "NULL"} { error "$model has no pin $port" }
}

# The model's corner is checked against the kit's Liberty of the session.
proc nominal {file} {
  set channel [open $file rb]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set text [read $channel 20000]
  close $channel
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[0-9.\]+)" $text -> value]} { error "$file gives no $key" }
    lappend found [expr {double($value)}]
  }
  return $found
}
set kit [nominal [lindex $::env(HANDOFF_LIBS) 0]]
if {[nominal $model] ne $kit} { error "$model is at [nominal $model] (V, C), the kit's $corner Liberty at $kit" }

set out [open $report a]
puts $out "$abstract: $design [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength $pins] pins"
puts $out "$model: library ${design}_$corner, nominal [join $kit { V, }] C"
close $out
file rename -force $report $::env(HANDOFF_REPORT)
puts "read back $design $corner $mode"
