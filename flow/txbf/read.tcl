if {[info exists ::env(TOP_CORNERS)]} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners {*}$::env(TOP_CORNERS)
  foreach corner $::env(TOP_CORNERS) {
    foreach lib $::env(TOP_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

set_thread_count $::env(TOP_THREADS)
# The stages write their reports here; a clean build has no such folder yet.
file mkdir $::env(TOP_DIR)/reports
