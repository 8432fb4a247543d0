Top level, run 10: on partition run 18's views
==============================================

Partition run 18 pads the scan hops from core_clk into qtr_clk in its route
stage (runs/txbf_beam_10_hops.rst), which changes its views. Run top 10 is
the top's flow, unchanged from run 9, from synthesis on run 18's views, in
the build folder of run 18 (not a clean checkout): ``make beam-views
top-final top-eco TOP_BEAM_VIEWS=build/txbf_beam/views TOP_THREADS=8``, at
the lowest priority beside the release run, then ``signoff run
signoff/txbf.toml -j 8 --record`` (1,549 s, drc last).

ECO steps, from its reports (run 9 in brackets)::

    round 1: eco clock 16 cells (16), setup 0 (0), hold 23 (27), shift 16 (10); route 0 violations
    round 2: setup 0 (0), hold 2 (27), shift 17 (54); route 0 violations
    slow func: setup 33.5 ps, hold 30.0 ps
    fast func: setup 275.4 ps, hold 10.0 ps
    slow shift: hold 24.7 ps
    fast shift: hold 10.0 ps

Sign-off, from its log::

    PASS  slack        39 of 39 items passed, 187 s
    PASS  clocks       19 of 19 items passed, 342 s
    PASS  drc          3 of 3 items passed, 1549 s
    figures: ... cell_area_um2=3109.9 wire_length_um=3.5731e+05 power_mw=87.527 period_ns=0.8889 setup_slack_ns=0.033521 hold_slack_ns=0.010008 ...
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +33.5 ps (+26.0 in run 9) and hold +10.0 ps (+5.7).

The reports across the hierarchy on the sign-off netlists and SPEF of
run top 10 and partition run 18 (``make flat-timing crossing-skew
clock-budget pin-spread``)::

    session     group         setup WNS       TNS   failing  hold WNS       TNS   failing
    func SS     core_clk          +23.6       0.0         0     +30.7       0.0         0
    func FF     core_clk         +298.2       0.0         0      +9.0       0.0         0
    shift SS    scan_clk        +4155.6       0.0         0     +19.7       0.0         0
    shift FF    scan_clk        +4824.6       0.0         0      +3.1       0.0         0
    PASS flat setup slack: worst +23.6 ps at func SS core_clk, ...
    PASS flat hold slack: worst +3.1 ps at shift FF scan_clk, u_beam1/four.u_collect.out_first$_SDFF_PN0_/QN to u_beam1/u_input.slope[16]$_DFFE_PP_/SI, 0 failing endpoints (limit +0.0 ps)
    PASS crossing skew SS core_clk to qtr_clk: -50.7 ps, worst of 810 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to qtr_clk: -35.0 ps, worst of 810 pairs (limit 60.0 ps either way)

Every crossing-skew, clock-budget and pin-spread line passes (skew 71.6 ps
at most, pin spread 13.5 ps at most). Flat timing passes in both modes at
SS and FF: the shift-mode miss of the release (-5.1 ps at FF) is closed at
+3.1 ps, and functional hold at FF reads +9.0 ps (+10.1 ps in the
release).

This run is not a release: it was built in run 18's folder, not from a
clean checkout, and ``make signoff`` from a clean checkout of the commit
that holds this record has not been run. R5 and the hold buffer count were
not measured on it.
