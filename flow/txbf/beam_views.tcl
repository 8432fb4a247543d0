# One corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold at the top.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(BEAM_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(TOP_THREADS)

read_db $::env(BEAM_ODB)
read_sdc $::env(BEAM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name txbf_beam_$::env(BEAM_CORNER) -cell_name txbf_beam $::env(BEAM_OUT)/txbf_beam_$::env(BEAM_CORNER).lib
if {$::env(BEAM_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BEAM_OUT)/txbf_beam.lef
}
