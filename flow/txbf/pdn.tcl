source [file dirname [info script]]/read.tcl
read_db $::env(TOP_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 straps serve the standard-cell areas only, since the partitions hold M5 themselves.
# The M6 to M7 vias get a cut pitch of 78 nm, since pdngen's default packs them
# 34 nm apart where the V6 spacing rule wants 45.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs keep clear of the partitions' edges and of their supply pins' ends. The
# first grid ran a VDD strap along the north partitions' pin edge, where the router
# left spacing markers (run top 5).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.113
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# partitions, M5 supply pins under the M6 straps
# The halo stops the top's M5 straps 1 um short of the partitions, whose signal
# pins on M5 lie at the edge beside the straps' ends.
define_pdn_grid -name beam -macro -cells txbf_beam -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid beam -layers {M5 M6}

# srams, M5 straps across the M4 stripes
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M7 opens again over the keep-out for signal routing
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer M7]} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $::env(TOP_DIR)/pdn.odb
