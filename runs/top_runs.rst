Top-level runs
==============

=================  =======================================  ==========================  ========================================
Record             Run                                      Result                      Change
=================  =======================================  ==========================  ========================================
top_floorplan      floorplan from the 127.44 x 65.88 um     die 300.024 x 228.96 um,    die, SRAM row and pins derived from the
                   partition                                1,520 pins on M5 tracks     partition's abstract
top_place          timing-driven global placement           aborted in rebuffering      global placement without timing
top_place          placement at SS, before and after        qtr_clk -268.6 to +29.7 ps  repair_timing after repair_design
                   repair_timing
top_place          early sign-off on the placed database    FAIL (sdc, constrained)     own budgets for ports the limits leave
                                                            to PARTIAL                  open in a mode
top_place          crossings on the placed netlist          134 unlisted, then PASS     synchronizer and qualified entries
top_check          floorplan check on a moved u_beam1       FAIL m5_tracks, exit 2      none, the check's own test
=================  =======================================  ==========================  ========================================
