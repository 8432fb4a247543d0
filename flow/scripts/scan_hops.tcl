# scan hops between the partition's clock trees
# In shift mode one clock reaches the partition's three clock pins, so a scan
# hop from a register of one tree into a register of another (core_clk into
# qtr_clk, say) sees the spread of the pins and the derate on the top's clock
# paths that the two branches do not share. The functional constraints cover
# the spread with their hold budget between the clocks; the derate is not in
# the partition's view of the hop, and flat timing found it (shift-mode hold
# -5.1 ps at FF on 16 such hops, run top 9). These procedures find every scan
# hop whose launch and capture clocks differ and pad its scan input until its
# hold slack at the fast corner, in the functional constraints, reaches a
# margin. Only scan inputs get the delay, so functional paths are untouched.

# Every scan input whose worst hold path starts at a register of another
# clock, with its slack at the fast corner in ps.
proc scan_hops {} {
  set hops {}
  foreach pin [get_pins -hierarchical */SI] {
    set ends [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1]
    if {[llength $ends] == 0} { error "scan hop: no hold path to [get_full_name $pin]" }
    set end [lindex $ends 0]
    # a scan input fed from a port is a boundary path, not a hop
    if {[string first / [get_full_name [get_property $end startpoint]]] < 0} continue
    set from [get_property [get_property $end startpoint_clock] name]
    set to [get_property [get_property $end endpoint_clock] name]
    if {$from eq $to} continue
    lappend hops [list [get_full_name $pin] $from $to [get_property $end slack]]
  }
  return $hops
}

# Pads each hop between the given pairs of clocks that lies below the margin
# with one buffer at a time, placed at the scan input's register, at most
# max_cells a hop, and returns the cells added, by hop.
proc pad_scan_hops {pairs margin cell max_cells} {
  set added {}
  foreach hop [scan_hops] {
    lassign $hop pin from to slack
    if {[list $from $to] ni $pairs} continue
    set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    set count 0
    while {$slack < $margin} {
      if {$count == $max_cells} {
        error [format "scan hop %s (%s to %s): %.1f ps after %d cells, margin %.1f ps" $pin $from $to $slack $count $margin]
      }
      set name [string map {/ _ [ _ ] _ . _ $ _} $pin]_hop$count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location -buffer_name $name -net_name ${name}_net
      incr count
      set slack [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast -group_path_count 1] 0] slack]
    }
    if {$count > 0} { lappend added [list $pin $from $to $count $slack] }
  }
  return $added
}
