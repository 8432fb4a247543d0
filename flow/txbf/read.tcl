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

# hold repair with delay cells
# The platform bars every xp67 cell, and with it the HB delay cells. A hold fix
# then takes strings of BUFx2: 1,947 cells in the shift stage of release 1.2,
# against 873 HB4xp67 for the same endpoints and margin. They are freed for the
# hold repairs alone, so that setup repair never picks a slow buffer.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
}
