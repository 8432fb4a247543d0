Release 1.3, third try: make signoff from a clean checkout of c9c0d60
=====================================================================

The run builds both levels from a clean checkout of commit c9c0d60 into an
empty build folder (``build`` a link to a new, empty cache folder), with
``HOME`` unset, on one machine of 15 cores::

    env -u HOME make signoff      # 15:42:00 to 17:45:09, exit status 2

The partition rebuilt release 1.2's partition and signed off. The top
signed off as well, but two of the project's own reports failed (flat
timing and the layout review), so this run is not release 1.3: release
1.2 stays the last release. Its reports and pictures are in
``runs/release_1_3_try/``, and runs/signoff.csv is left at release 1.2's.
The two earlier tries (commits 5a1fffa and 2c00dd6) stopped in the top's
shift stage on the global route (runs/top_15_hold.rst).

Sign-off
--------

From the run's log, notes left out::

    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=13.781 period_ns=0.8889 setup_slack_ns=0.029938 hold_slack_ns=0.009044 ...
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=15148 ... cell_area_um2=2933 wire_length_um=3.5421e+05 power_mw=87.329
             period_ns=0.8889 setup_slack_ns=0.059533 hold_slack_ns=0.007108 ...

The top's report.json gives macro_power_mw 82.198, so the top's own share
is 5.13 mW (release 1.2: 87.392 and 5.26 mW).

================================================  ================  ================
Figure                                            Release 1.2       This run
================================================  ================  ================
top setup at SS, sign-off                         +9.8 ps           +59.5 ps
top hold at FF, sign-off (worst of both modes)    +10.3 ps          +7.1 ps
partition setup at SS / hold at FF                +29.9 / +9.0 ps   +29.9 / +9.0 ps
hold buffers at the top (hold classes report)     4,645 of 22,572   1,123 of 19,149
top cell area                                     3,182.8 um2       2,933 um2
chip power at the workload (top's own share)      87.39 (5.26) mW   87.33 (5.13) mW
crossing skew, worst pair                         -41.3 ps          +40.8 ps
skew at SS, worst clock                           72.8 ps           75.6 ps (qtr_clk)
SLVT share, top                                   1.41%             1.14%
flat setup at SS                                  +9.8 ps           +30.0 ps
flat hold, worst                                  +6.6 ps           -4.6 ps (FAIL)
R5 clock wire below the clock layers, top         26.8 um           103.9 um (FAIL)
R5, partition                                     16.4 um           16.4 um (FAIL)
================================================  ================  ================

Hold buffers by class (runs/release_1_3_try/hold_classes.txt against
runs/hold_classes.txt of release 1.2), alone and shared:

===========================  ===============  ===============
Class                        Release 1.2      This run
===========================  ===============  ===============
top ports                    112 + 17         33 + 4
partition pins               0 + 2            0 + 1
SRAM pins                    931 + 590        285 + 137
clock muxes and dividers     24 + 0           26 + 0
register to register         2,969 + 609      637 + 142
in several classes           609              142
total                        4,645            1,123
===========================  ===============  ===============

The four-state run and the scan shift simulations passed (txbf_beam and
txbf_beam_place 8 chains, 710 cycles; txbf 6 chains, 901 cycles), as did
the crossing skew, skew and insertion, pin spread, SLVT share and
utilization, R7, the hold classes and the port arrivals.

What failed
-----------

Flat timing (runs/release_1_3_try/flat_timing.txt)::

    FAIL flat hold slack: worst -4.6 ps at shift FF scan_clk,
      u_beam2/four.u_collect.pair[198]$_DFFE_PP_/QN to
      u_beam2/four.u_collect.out_data[198]$_SDFF_PN0_/D, 243 failing endpoints

The path lies inside partition copy u_beam2, which is unchanged; the
partition's own shift-mode hold is +9.0 ps. In shift mode at FF its
core_clk pin is clocked at 244.4 ps and its half_clk and qtr_clk pins at
252.6 and 252.4 ps (runs/release_1_3_try/pin_spread.txt), 8 ps apart,
within the 20 ps pin-spread limit. The shift stage on the global route
balances the three scan-clock mux inputs on the worse corner, which is
SS, where half_clk is latest; release 1.2's flat shift-mode hold was
+6.6 ps. Whether the 11 ps lost comes from that balance alone was not
traced.

Layout review R5 at the top (runs/release_1_3_try/layout_review.txt)::

    FAIL R5 txbf: 474 clock nets, 8109.1 um of wire, 103.9 um off M5-M6-M7 beyond the
      stubs and leaf pieces, longest clknet_3_0_0_clk_qtr 13.90 um on M4 at (30.00, 93.47)

A trunk net of qtr_clk runs on M4 in three pieces of 6.5 to 13.9 um. In
release 1.2 the top's R5 was 26.8 um, all of it pin access. The cause was
not traced in this session.

The release bars then ran on this build, side by side::

    env -u HOME signoff run signoff/txbf_beam.toml -j 4 --release --out build/signoff_release_beam
    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    env -u HOME signoff run signoff/txbf.toml -j 8 --release --out build/signoff_release_top
    SIGNOFF PASS txbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` was not run on this build.
