suppress_msg 1212
sta::set_thread_count $::env(MACRO_THREADS)
set work $::env(MACRO_WORK)
file mkdir $work
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/macro_read.tcl

# constraints on the extracted layout
# The SPEF is read again after the SDC, because OpenSTA times a load set after
# the SPEF wrongly until the SPEF is read once more.
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
read_spef $::env(MACRO_SPEF)
set_propagated_clock [all_clocks]

# cells by role
set roles {}
foreach instance [all_registers -cells] {
  dict set roles [get_full_name $instance] register
}
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set reference [get_property $instance ref_name]
  if {$reference eq "txbf_beam"} {
    dict set roles $name partition
  } elseif {$reference eq "fakeram_256x64"} {
    dict set roles $name sram
  } elseif {![dict exists $roles $name]} {
    set cell [get_lib_cells -of_objects $instance]
    if {[get_property $cell is_buffer]} {
      dict set roles $name buffer
    } elseif {![llength [get_pins -quiet -of_objects $instance -filter "direction == input"]]} {
      dict set roles $name constant
    } else {
      dict set roles $name logic
    }
  }
}

# The clock muxes have no fixed names, so each is found as the driver of its
# clock net. The dividers are registers known by the name synthesis left them.
foreach net $::env(MACRO_CLOCK_NETS) {
  set driver [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"]
  if {[llength $driver] != 1} { error "no single driver of the clock net $net" }
  dict set roles [get_full_name [$driver instance]] mux
}
foreach divider $::env(MACRO_DIVIDERS) {
  set found [get_cells -quiet [list $divider ${divider}\$*]]
  if {[llength $found] != 1} { error "no single divider register $divider" }
  dict set roles [get_full_name $found] divider
}

# An unconnected pin gives the net NULL.
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# forward cones
# The kinds of pin that a net reaches, through buffers and logic, down to the
# first register, macro, clock mux or output port.
proc end_kind {pin} {
  set role [dict get $::roles [get_full_name [$pin instance]]]
  switch $role {
    partition - sram { return $role }
    mux - divider { return clock }
    register {
      return [expr {[get_property $pin is_register_clock] ? "register_clock" : "register"}]
    }
  }
  return ""
}

proc ends {net} {
  global ends_of
  set name [get_full_name $net]
  if {[info exists ends_of($name)]} { return $ends_of($name) }
  set ends_of($name) {}
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { dict set found port [get_full_name $port] }
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set kind [end_kind $load]
    if {$kind ne ""} {
      if {![dict exists $found $kind]} { dict set found $kind [get_full_name $load] }
      continue
    }
    foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
      set next [net_of $output]
      if {$next eq ""} continue
      dict for {kind pin} [ends $next] {
        if {![dict exists $found $kind]} { dict set found $kind $pin }
      }
    }
  }
  set ends_of($name) $found
  return $found
}

# first pins past the buffers
proc stops {net} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { dict set found port 1 }
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set role [dict get $::roles [get_full_name [$load instance]]]
    if {$role ne "buffer"} {
      set kind [end_kind $load]
      dict set found [expr {$kind eq "" ? $role : $kind}] 1
      continue
    }
    set next [net_of [get_pins -of_objects [$load instance] -filter "direction == output"]]
    if {$next ne ""} { set found [dict merge $found [stops $next]] }
  }
  return $found
}

# backward cones
# The kinds of pin that drive a net, through buffers and logic, back to the
# first register, macro, clock mux, tie cell or input port.
proc starts {net} {
  global roles starts_of
  set name [get_full_name $net]
  if {[info exists starts_of($name)]} { return $starts_of($name) }
  set starts_of($name) {}
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { dict set found port [get_full_name $port] }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set role [dict get $roles [get_full_name [$driver instance]]]
    switch $role {
      partition - sram - register - constant { set kind $role }
      divider { set kind register }
      mux { set kind clock }
      default { set kind "" }
    }
    if {$kind ne ""} {
      if {![dict exists $found $kind]} { dict set found $kind [get_full_name $driver] }
      continue
    }
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      set next [net_of $input]
      if {$next eq ""} continue
      dict for {kind pin} [starts $next] {
        if {![dict exists $found $kind]} { dict set found $kind $pin }
      }
    }
  }
  set starts_of($name) $found
  return $found
}

# hold buffers
# One line a buffer: its cell, the kinds of the first pins past the buffers,
# of the cone's ends and of its starts with an example pin each, and the worst
# hold slack through it in ps, or none where no timed path passes.
set out [open $work/buffers.txt w]
puts $out [join [list cells [llength [get_cells *]]] \t]
foreach pattern $::env(MACRO_HOLD_CELLS) {
  set found [get_cells -quiet $pattern]
  puts $out [join [list pattern $pattern [llength $found]] \t]
  foreach instance $found {
    set name [get_full_name $instance]
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
      puts $out [join [list buffer $name [get_property $instance ref_name] none none none none] \t]
      continue
    }
    set inside [net_of $input]
    set outside [net_of $output]
    set slack [get_property $output slack_min]
    set fields [list buffer $name [get_property $instance ref_name]]
    set first [expr {$outside eq "" ? {} : [lsort [dict keys [stops $outside]]]}]
    lappend fields [expr {[llength $first] ? [join $first ,] : "none"}]
    foreach cone [list [expr {$outside eq "" ? {} : [ends $outside]}] [expr {$inside eq "" ? {} : [starts $inside]}]] {
      lappend fields [expr {[dict size $cone] ? [join [lmap {kind pin} $cone { string cat $kind = $pin }] ,] : "none"}]
    }
    lappend fields [expr {[string is double -strict $slack] && abs($slack) < 1e30 ? $slack : "none"}]
    puts $out [join $fields \t]
  }
}
close $out
