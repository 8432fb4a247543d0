# scan hops between the clock trees (flow/scripts/scan_hops.tcl)
# Scan hops from core_clk into qtr_clk registers are padded to 40 ps of hold
# slack at FF over the budget between the clocks in the route stage, and kept
# at 30 ps after extraction by the ECO: flat timing read such hops about
# 18 ps worse than the partition's own functional view (the worst,
# lane[0].u_lane.quadrant[1] to u_input.scaled_i[6], +12.85 ps in the
# partition and -5.1 ps flat at FF in run top 9, 16 hops into u_input
# failing), from the pin skew on mean arrival and the derate on the top's
# unshared clock path. 30 ps leaves about 12 ps over that. Hops between
# other pairs of clocks met flat hold there and are left alone. Padded in the ECO alone, all 238 short hops between any two
# clocks (331 cells) cost the rst_n fanout into the half_clk registers 25 ps
# of setup, and the 38 from core_clk into qtr_clk 5 ps, since the ECO routes
# the nets beside every new cell again; the route stage pads them before the
# detailed route instead. BUFx2 adds about 10 ps at FF.
set hop_pairs {{core_clk qtr_clk}}
set route_hop_margin 40
set eco_hop_margin 30
set hop_cell BUFx2_ASAP7_75t_L
set hop_cells 6
