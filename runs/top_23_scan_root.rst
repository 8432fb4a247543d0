Run top 23: a common scan clock buffer at the clock root
========================================================

Run top 23 redoes the top of run top 22 from its shift stage on a copy of
that build, with one change: a BUFx12 beside the clock muxes drives the
scan inputs of all four muxes, so that the scan clock's paths to the
trees part at the clock root instead of at the port's buffer
(flow/txbf/cts_shift.tcl). The stages from the shift stage to both ECO
rounds ran in full (``make top-final top-eco``), then sign-off's
parasitics, slack and clocks checks alone (``signoff run --only
parasitics,slack,clocks``) and flat timing in shift mode at FF alone
(``make -f flow/reports.mk flat-timing FLAT_MODES=shift FLAT_CORNERS=FF``).
DRC, LVS, the other sign-off checks and the other flat sessions were not
run on this build.

The route stage's trim now predicts a least margin of +0.2 ps on the old
hold budgets (run top 22: -15.5 ps before the ECO rounds), and the second
ECO round's trim +2.7 ps::

    trim: core_clk BUFx24_ASAP7_75t_L, half_clk BUFx2_ASAP7_75t_L, qtr_clk BUFx3_ASAP7_75t_L; predicted least margin 2.7 ps, plain spread 17.6 ps

Flat timing in shift mode at FF::

    PASS flat hold slack: worst +3.0 ps at shift FF scan_clk, u_beam2/four.u_collect.pair[198]$_DFFE_PP_/QN to u_beam2/four.u_collect.out_data[198]$_SDFF_PN0_/D, 0 failing endpoints (limit +0.0 ps)

=============================================  ===============  ===============
Figure                                         run top 22       run top 23
=============================================  ===============  ===============
flat hold, shift mode at FF                    -0.3 ps          +3.0 ps
top setup at SS (sign-off)                     +72.5 ps         +73.6 ps
top hold at FF, functional / shift             +7.05 / +7.05    +7.03 / +7.27
top hold in shift mode at SS                   +9.3 ps          +15.7 ps
top clock slew at TT                           23.946 ps        23.629 ps
router violations after the ECO                0                0
=============================================  ===============  ===============

The change goes into the flow. The trim's hold budgets in
flow/txbf/shift_trim.tcl are still those of the fourth try of release 1.3;
they were not taken again on this build. Hold buffers, power, pin spread,
crossing skew and the layout review were not measured here, and the
release 1.4 run will give them.
