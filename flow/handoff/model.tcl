source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count $::env(HANDOFF_THREADS)

# one corner in the session
# With several loaded, the fast model takes the slow corner's delays.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_DESIGN) $::env(HANDOFF_OUT)
