source [file dirname [info script]]/load.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set sign [dict get {slow SS typical TT fast FF} $corner]

# one corner in the session
# With several loaded, the fast view takes the slow corner's clock-to-output.
source $platform/liberty_suppressions.tcl
foreach vt [concat $vts $driver_vt] {
  set tag [string map {L LVT SL SLVT R RVT} $vt]
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_${sign}_nldm_2*.lib*] {
    if {$vt eq $driver_vt && ![string match *INVBUF* $lib]} continue
    read_liberty $lib
  }
}
read_db $build/$::env(FLOW_ODB)
read_spef $build/$::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $views/$design.views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
