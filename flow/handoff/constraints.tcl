source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count $::env(HANDOFF_THREADS)

set design $::env(HANDOFF_DESIGN)
set spef $::env(HANDOFF_SPEF)

# netlist on the kit and macro views
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $spef

# project constraints, helper included
# Once an SDC has asked for a clock arrival the timer keeps each net's reduced
# model, which a later set_load does not reach, so the SPEF is read again after
# the SDC, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The worst slacks also bring the arrivals up to date for the reference pins.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_RAW)

# clock arrival at a reference pin
# A delay with a reference pin counts from the arrival of the clock's rising
# edge at that pin, early for -min and late for -max. A plain delay on a
# generated clock counts from the clock's arrival at its own source pin, which
# the timer adds by itself, so that part is taken off the number.
proc rising {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> path_side path_clock kind]} continue
    if {$path_side ne $side || $path_clock ne [get_name $clock]} continue
    if {$kind ne "prop"} { error "[get_name $clock] is ideal at [get_full_name $pin]" }
    lappend found [expr {[$path arrival] - [$clock time rise]}]
  }
  $paths finish
  if {![llength $found] || [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1e-15} {
    error "no single $side arrival of [get_name $clock] at [get_full_name $pin]: $found"
  }
  return [lindex $found 0]
}

proc latency {name clock_name side} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { error "reference pin $name matches [llength $pins] pins" }
  set clock [sta::find_clock $clock_name]
  set latency [rising [lindex $pins 0] $clock $side]
  if {[$clock is_generated]} {
    set sources [$clock sources]
    if {[llength $sources] != 1} { error "$clock_name has [llength $sources] source pins" }
    set latency [expr {$latency - [rising [lindex $sources 0] $clock $side]}]
  }
  return [sta::time_sta_ui $latency]
}

# resolved copy
# Port delays go out as numbers on the clock alone. write_sdc gives
# set_clock_uncertainty a bare clock name, which another timer can take for
# the clock's port, so the name is wrapped in get_clocks. It also merges equal
# cell and net derates into one line without a type, which is split again into
# the two that the project's SDC sets.
set raw [open $::env(HANDOFF_RAW)]
set lines [split [string trimright [read $raw] \n] \n]
close $raw
set resolved 0
set written {}
foreach line $lines {
  if {[regexp {^(set_(?:in|out)put_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*\])$} $line \
        -> command value options pin ports]} {
    if {[string match *-clock_fall* $options]} { error "delay from a falling clock edge with a reference pin: $line" }
    if {![regexp {^-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} { error "no clock in $line" }
    set sides {}
    foreach side {min max} { if {[regexp " -${side}( |\$)" " $options"]} { lappend sides $side } }
    if {![llength $sides]} { set sides {min max} }
    set options [string trim [regsub -all {(^| )-(min|max)(?= |$)} $options {}]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    foreach side $sides {
      set delay [expr {$value + $sign * [latency $pin $clock $side]}]
      lappend written [format "%s %.3f %s -%s %s" $command $delay $options $side $ports]
    }
    incr resolved
  } elseif {[regexp {^(set_clock_uncertainty(?: -(?:setup|hold))? \S+) ([^\s\[\]\{\}]+)$} $line -> head clock]} {
    lappend written "$head \[get_clocks {$clock}\]"
  } elseif {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
    lappend written "set_timing_derate -cell_delay $side $factor" "set_timing_derate -net_delay $side $factor"
  } elseif {[string match "current_design *" $line]} {
    lappend written $line "set_units -time ps -capacitance fF"
  } else {
    lappend written $line
  }
}
if {[lsearch -regexp $written {-reference_pin|^\s*source\s|/opt/signoff}] >= 0} {
  error "$::env(HANDOFF_RAW) keeps a reference pin or a source line after resolution"
}

set out $::env(HANDOFF_OUT)
set file [open $out.part w]
puts $file [join $written \n]
close $file
file rename -force $out.part $out
puts "$out: $resolved port delays resolved at $::env(HANDOFF_CORNER)"
