level,run,lanes,change,stage_reached,core_wns_ps,core_tns_ps,half_wns_ps,qtr_wns_ps,hold_wns_ps,overflow,drc,placed_cells,cell_area_um2,utilization_pct,slvt_pct,record
txbf_beam,1,4,first version,global placement (stopped in repair),-418.2,-136856.4,,,,,,,4388.2,,,txbf_beam_1_multiplier.rst
txbf_beam,2,4,Booth lanes,detailed placement,-3.9,-7.5,82.9,134.2,3.7,,,34593,4342.0,57.29,0.8,txbf_beam_2_placement.rst
txbf_beam,3,4,latency 16,detailed placement,-1.7,-6.3,85.0,165.2,2.8,0,,34218,4334.0,56.68,0.1,txbf_beam_2_placement.rst
txbf_beam,3,3,latency 24,detailed placement,-1.0,-1.4,45.0,129.2,3.0,,,36702,4771.5,56.82,0.7,txbf_beam_2_placement.rst
txbf_beam,4,4,latency 16 (late edit),detailed placement,-3.0,-12.4,94.6,94.2,2.9,0,,34261,4332.2,57.16,0.8,txbf_beam_2_placement.rst
txbf_beam,4,3,latency 24 (late edit),detailed placement,-2.1,-7.8,45.9,124.3,3.1,0,,35957,4706.3,56.51,0.6,txbf_beam_2_placement.rst
txbf_beam,5,4,complete (latency 20),detailed placement,0.7,0.0,81.2,217.8,3.3,0,,34635,4450.5,56.71,0.1,txbf_beam_2_placement.rst
txbf_beam,5,3,complete (latency 28),detailed placement,7.8,0.0,43.3,136.2,2.9,0,,36103,4729.7,55.85,0.0,txbf_beam_2_placement.rst
txbf_beam,6,4,"clock trees, one insertion target",clock tree and repair,0.6,0.0,34.0,170.5,4.1,,,35655,4574.0,58.29,0.4,txbf_beam_4_route.rst
txbf_beam,7,4,"routing, fill and GDS",detailed route and fill,8.2,0.0,43.4,187.7,-4.0,0,0,35669,4575.9,58.31,1.0,txbf_beam_4_route.rst
txbf_beam,8,4,"ECO: hold and slew repair",ECO route and fill,7.9,0.0,24.4,176.9,7.7,0,0,36111,4609.2,58.73,,txbf_beam_5_eco.rst
txbf,1,4,timing-driven global placement,global placement (aborted in rebuffering),,,,,,,,,,,,top_place.rst
txbf,2,4,"placement without timing, repair after",detailed placement,227.0,0.0,235.1,29.7,,,,16305,,10.3,,top_place.rst
txbf,3,4,"partition views of run 5, clock-unit and slope-table edits",detailed placement,246.9,0.0,307.3,31.0,,,,16136,2788,10.3,,top_place.rst
txbf,4,4,views of the routed partition (run 7),detailed placement,255.7,0.0,288.3,31.0,,,,16141,2789,10.3,,top_place.rst
txbf_beam,9,4,"hold margin 15 ps, slew and load margin 20%, scan tie-offs removed",detailed route and fill,-3.7,-25.3,-3.6,156.0,6.8,0,0,36713,4652.4,59.28,0.7,txbf_beam_6_rebuild.rst
txbf_beam,10,4,"ECO: setup, slew and hold repair on the extracted database",ECO route (stopped by its setup check),8.9,0.0,-35.1,156.4,9.9,,0,36772,4657.6,59.35,,txbf_beam_6_rebuild.rst
txbf,5,4,"clock tree with root dividers, branches per partition pin, routing, GDS",detailed route (6 markers) and fill,,,,-26.2,,0,6,21214,,,0.9,top_route.rst
txbf,6,4,"grid clear of the partitions' pin edges, clock root fixed before placement, shift-mode tree stage",detailed route and fill,,,,-12.0,-9.3,0,0,21838,3110.1,,,top_6.rst
txbf,7,4,insertion target at the partitions' latest register arrival,global route (stopped in detailed route),0.0,0.0,,,,0,,,,,,top_6.rst
txbf_beam,11,4,"ECO: setup by sizing alone, hold repair",ECO route and fill,8.8,0.0,19.0,166.3,9.9,,0,36761,4656.1,59.33,,txbf_beam_7_eco.rst
txbf_beam,12,4,"hold budget of 30 ps between the three clocks for the pin skew; ECO setup margin 30 ps",ECO route and fill,8.6,0.0,1.7,136.6,11.7,,0,37767,4730.4,60.28,,txbf_beam_8_budget.rst
txbf,8,4,"rows cut beside the macros, leaf buffers at their registers, insertion target at the partitions, pin trim by sizing, shift stage on the global route, ECO",ECO route and fill,,,,8.3,6.1,0,0,22723,,,1.37,top_8.rst
txbf_beam,13,4,"hold budget of 50 ps between the three clocks, ECO alone from run 12 (stopped: setup)",ECO route (stopped at its setup check),21.0,0.0,-47.2,94.4,5.8,,0,38397,4776.8,60.87,,txbf_beam_9_budget50.rst
txbf_beam,14,4,"hold budget of 50 ps between the clocks, rst_n shortest input delay 100 ps, ECO alone from run 12 (stopped: setup)",ECO route (stopped at its setup check),19.7,0.0,-7.0,103.0,6.0,,0,38395,4776.2,60.86,,txbf_beam_9_budget50.rst
txbf_beam,15,4,"as run 14 with rst_n longest input delay 380 ps (sign-off sdc check refuses the window)",ECO route and fill,8.7,0.0,44.2,99.7,6.0,,0,38393,4775.6,60.86,,txbf_beam_9_budget50.rst
txbf,9,4,"registers off branch nets, SRAM clocks on leaf copies, far leaves split in the ECO, ECO in two rounds, on partition run 12 abstract",ECO route and fill (two rounds),,,,26.0,5.7,0,0,21844,3118.2,,1.54,top_9.rst
txbf_beam,16,4,"scan hops between any two clocks padded to 30 ps of hold at FF in the ECO (238 hops, 331 cells)",ECO route (stopped at its setup check),21.5,0.0,-23.8,136.6,11.7,,0,38098,4754.5,60.59,,txbf_beam_10_hops.rst
txbf_beam,17,4,"scan hops from core_clk into qtr_clk padded to 30 ps in the ECO (38 hops, 52 cells)",ECO route (stopped at its setup check),8.9,0.0,-3.1,136.0,11.7,,0,37819,4734.2,60.33,,txbf_beam_10_hops.rst
txbf_beam,18,4,"scan hops from core_clk into qtr_clk padded to 40 ps in the route stage (39 hops, 87 cells), kept at 30 ps by the ECO",ECO route and fill,23.6,0.0,3.2,133.0,11.8,0,0,37854,4736.7,60.36,,txbf_beam_10_hops.rst
txbf_beam,release 1.0,4,"make signoff from a clean checkout of commit c59cdc4 (rebuilds run 12)",ECO route and fill; SIGNOFF PASS,8.6,0.0,1.7,136.6,11.7,,0,37767,4730.4,60.28,,release_1_0.rst
txbf,release 1.0,4,"make signoff from a clean checkout of commit c59cdc4 (rebuilds run 9 on the release partition)",ECO route and fill (two rounds); SIGNOFF PASS,,,,26.0,5.7,0,0,21844,3118.2,,1.54,release_1_0.rst
txbf,10,4,"flow of run 9 on partition run 18's views (scan hops padded), in run 18's folder",ECO route and fill (two rounds); SIGNOFF PASS,,,,33.5,10.0,,0,,3109.9,,,top_10.rst
txbf_beam,19,4,"rst_n registered at the boundary and once more ahead of the units; the clock pin nets' tree buffers held through the route stage's legalization",ECO route and fill; sign-off passes all but record (compared with release 1.0),28.7,0.0,197.9,137.1,6.6,0,0,37632,4716.2,60.10,,txbf_beam_11_reset.rst
txbf,11,4,"leaf clusters within 15 um and long leaves split at 30 um, on run top 10's placement (trial, four threads)",detailed route (no ECO or sign-off),,,,0.0,15.0,0,0,,,,,top_11.rst
txbf,12,4,"as run top 11, and every leaf split at its median until its registers span at most 25 um (trial, four threads)",detailed route (no ECO or sign-off),,,,0.0,2.1,0,0,,,,,top_11.rst
txbf_beam,release 1.1,4,"make signoff from a clean checkout of commit 16fb02f (rebuilds run 19)",ECO route and fill; SIGNOFF PASS,28.7,0.0,197.9,137.1,6.6,0,0,37632,4716.2,60.10,0.49,release_1_1.rst
txbf,release 1.1,4,"make signoff from a clean checkout of commit 16fb02f (top on the release partition)",ECO route and fill (two rounds); SIGNOFF PASS,,,,12.6,9.8,0,0,21860,3123.5,,1.40,release_1_1.rst
txbf_beam,20,4,"every clock cell held through the route stage's legalization (on release 1.1's tree database)",ECO route and fill,24.7,0.0,191.1,138.4,10.0,,0,,,,,clock_layers.rst
txbf_beam,21,4,"as run 20, and a full global route after the incremental one",ECO route and fill; SIGNOFF PASS,29.9,0.0,204.0,138.9,10.4,,0,37680,4719.6,60.14,,clock_layers.rst
txbf,13,4,"15 um leaf clusters, 30 um leaf split, dummy loads beside their buffers, core_clk registers 20 ps ahead, clock cells held (release 1.1's partition views)",ECO route and fill (two rounds); sign-off not counted (started on a partial GDS),,,,11.7,10.2,,0,,,,,clock_layers.rst
txbf,14,4,"as run top 13, a full global route in the detail stage, ECO far-leaf cut at 15 um in three passes",ECO route and fill (two rounds); SIGNOFF PASS,,,,15.7,10.1,,0,,3156.6,,,clock_layers.rst
txbf_beam,release 1.2,4,"make signoff from a clean checkout of commit dfcca29 (rebuilds run 21)",ECO route and fill; SIGNOFF PASS,29.9,0.0,204.0,138.9,9.0,0,0,37680,4719.6,60.14,0.51,release_1_2.rst
txbf,release 1.2,4,"make signoff from a clean checkout of commit dfcca29 (top on the release partition)",ECO route and fill (two rounds); SIGNOFF PASS,,,,9.8,10.3,0,0,22558,3182.8,,1.41,release_1_2.rst
txbf,15,4,"egress reset copy, HB delay cells for hold, functional hold repair with scan_en at 0, margins 5/10/5/7 ps (release 1.2's build folders)",shift stage on the global route (stopped; log lost),,,,,,,,,,,,top_15_hold.rst
txbf,16,4,"as run top 15, make signoff from a clean checkout of commit 5a1fffa","shift stage on the global route (stopped, EST-0104 in insert_buffer)",,,,,,,,,,,,top_15_hold.rst
txbf,17,4,commit 7c010ff: parasitics from placement before insert_buffer (run top 16's route_setup),ECO route and fill (two rounds); not signed off,,,,-71.9,7.0,0,0,,,,,top_15_hold.rst
txbf,18,4,"commit 2c00dd6: no reset on the egress's 512 data registers, egr_data gated by egr_valid","shift stage on the global route (stopped, walk depth)",,,,,,,,,,,,top_15_hold.rst
txbf,19,4,commit c9c0d60: scan clock walk 40 cells deep (run top 16's partition views),ECO route and fill (two rounds); sign-off not yet run,,,,59.5,7.1,0,,,,,,top_15_hold.rst
txbf,20,4,"commits 546e6c6 then 00eb119: shift-mode trim of the three scan-clock mux inputs to the least pin spread at SS and FF, far leaves cut in the detail stage (make signoff from a clean checkout, stopped by EST-0104 in the detail stage and resumed on the same build)","sign-off of both levels (SIGNOFF PASS), flat hold -4.1 ps and R5 187.2 um failing",,,,63.6,7.1,0,0,19153,2934.9,,1.14,release_1_3_try4.rst
txbf_beam,release 1.3,4,"make signoff from a clean checkout of commit a957019 (rebuilds release 1.2's partition, byte-identical DEF and views)",ECO route and fill; SIGNOFF PASS,29.9,0.0,204.0,138.9,9.0,0,0,37680,4719.6,60.14,0.51,release_1_3.rst
txbf,release 1.3,4,"make signoff from a clean checkout of commit a957019 (top on the release partition; make signoff run again on the same build after a stop in the top's sign-off)",ECO route and fill (two rounds); SIGNOFF PASS,63.0,0.0,,,7.1,0,0,19121,2931.6,,1.15,release_1_3.rst
txbf,21,4,"commit e7660bc: guides of trunk nets below the clock layers moved onto them in the detail stage (make signoff on a copy of the release 1.3 run's build, top redone from the detail stage)","sign-off of both levels: txbf FAIL on clock slew at TT (60.068 ps), R5 35.3 um failing",64.0,0.0,,,7.0,0,0,,2929.9,,,top_r5_guides.rst
txbf,22,4,"commits 386b87c and cb1de3d: clock mux wrapper from kit cells under fixed names, an own leaf buffer for every SRAM clock pin, the guide lift in the detail stage (make signoff on a copy of the release 1.3 run's build, top redone from synthesis)","sign-off of both levels: SIGNOFF PASS; flat hold -0.3 ps FAIL, R5 41.4 um pin access",72.5,0.0,,,7.05,0,0,18747,2889.8,,1.20,top_22_clocks.rst
txbf,23,4,"a BUFx12 beside the clock muxes drives the four scan inputs (run top 22's build redone from the shift stage)","ECO route and fill; sign-off parasitics, slack and clocks pass; flat hold in shift mode at FF +3.0 ps",73.6,0.0,,,7.03,0,0,,,,,top_23_scan_root.rst
txbf,24,4,"commits 35116c3 to 01633d8: RTL mends of the register block, the reset sequencer and the scatter assertions; bench reset at time 0; ECO route retried in a new session after DRT-1231 (release 1.4 run, from an empty build)","sign-off of both levels: SIGNOFF PASS; flat timing passes; R5 38.5 um at the top and 16.4 um in the partition",67.2,0.0,,,7.1,0,0,19200,2932.1,,1.04,release_1_4.rst
