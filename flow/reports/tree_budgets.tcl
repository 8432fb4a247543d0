# worst hold slack of each partition copy's paths from one clock tree into
# another, in flat timing, one corner a session
# Inputs as flat.tcl's: FLAT_THREADS, FLAT_CORNER, FLAT_DESIGN, FLAT_NETLISTS,
# FLAT_SPEFS, FLAT_SDC; FLAT_INSTANCES names the copies and TREE_OUT the output,
# one line a copy and ordered pair of trees: copy, launch pin, capture pin,
# slack in ps, endpoint. A tree's registers are the loads on the copy's nets
# clknet_*_<pin>, the tree builder's names.
suppress_msg 1212
sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] { read_liberty $library }
}
foreach library [glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] { read_liberty $library }
read_liberty $kit/fakeram_256x64.lib
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_DESIGN)

proc read_parasitics {} {
  foreach {path spef} $::env(FLAT_SPEFS) {
    if {$path eq "-"} { read_spef $spef } else { read_spef -path $path $spef }
  }
}
# as in flat.tcl: the SPEF before and after the SDC
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics
set_propagated_clock [all_clocks]

set pins {core_clk half_clk qtr_clk}
set out [open $::env(TREE_OUT) w]
foreach copy $::env(FLAT_INSTANCES) {
  foreach pin $pins {
    set cells {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $copy/clknet_*_$pin]] {
      if {[string match */CLK [get_full_name $load]]} { lappend cells [get_cells -of_objects $load] }
    }
    if {![llength $cells]} { error "$copy has no register on a clknet_*_$pin net" }
    set tree($pin) $cells
  }
  foreach launch $pins {
    foreach capture $pins {
      if {$launch eq $capture} continue
      set path [lindex [find_timing_paths -from $tree($launch) -to $tree($capture) -path_delay min \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        puts $out [join [list $copy $launch $capture none none] \t]
        continue
      }
      puts $out [join [list $copy $launch $capture [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]]] \t]
    }
  }
}
close $out
