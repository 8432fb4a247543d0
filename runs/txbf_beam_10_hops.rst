Beam partition, runs 16 to 18: scan hops between the clock trees padded
=======================================================================

Flat timing of run top 9 on partition run 12 (and of the release run, which
rebuilt both) misses shift-mode hold by 5.1 ps at FF on 16 scan hops from
the core_clk tree into the qtr_clk tree, all into ``u_input``. In shift mode
one clock reaches the partition's three clock pins, so such a hop sees the
spread of the pins and the derate on the top's clock paths that the two
branches do not share. The partition's functional constraints cover the
spread with their 30 ps hold budget between the clocks; the worst hop
(``lane[0].u_lane.quadrant[1]`` to ``u_input.scaled_i[6]/SI``) reads
+12.85 ps there and -5.1 ps flat, about 18 ps worse. Runs 13 to 15 raised
the budget for every path between the clocks and broke setup on the rst_n
fanout (runs/txbf_beam_9_budget50.rst). These runs pad the scan hops alone:
a scan input carries no functional path, since sign-off holds scan_en at 0
in the functional mode.

The procedures are in flow/scripts/scan_hops.tcl: every scan input whose
worst hold path at FF starts at a register of another clock is a hop, and a
hop between the listed clocks below the margin gets BUFx2 cells, one at a
time at its register, until its slack at FF (functional constraints, scan
free) reaches the margin. Each run started from the release run's first
try (commit d561a31), whose partition is identical to run 12, with eight
threads.

Run 16: every pair of clocks, in the ECO
----------------------------------------

The ECO padded 238 of the 248 hops between any two of the three clocks to
30 ps with 331 cells. The ECO routes again every net of a cell beside a new
one (2,276 nets, against 463 in run 12), and the extracted setup on the
rst_n fanout into the half_clk registers fell from +1.7 to -23.8 ps
(``_66100_``, NOR2x2, 145.6 ps behind an input slew of 363 ps). The ECO
stopped at its setup check::

    scan hops between the clock trees: 238 padded to 30.0 ps at FF with 331 cells
    half_clk slow setup worst -23.8 ps, total -300.4 ps, hold worst 41.3 ps, total 0.0 ps

Run 17: core_clk into qtr_clk, in the ECO
-----------------------------------------

Only the pair that fails flat, core_clk into qtr_clk: 38 hops, 52 cells,
822 nets routed again. Setup on the same path was -3.1 ps, and the ECO
stopped again::

    scan hops between the clock trees: 38 padded to 30.0 ps at FF with 52 cells
    half_clk slow setup worst -3.1 ps, total -3.1 ps, hold worst 40.8 ps, total 0.0 ps

Run 18: core_clk into qtr_clk, in the route stage
-------------------------------------------------

The route stage pads the hops to 40 ps after its hold repair, before the
incremental global route and the detailed route, so no routed net is torn
up for them; the ECO keeps them at 30 ps after extraction (it needed no
cell). Settings in flow/txbf_beam/hops.tcl. From the route stage and ECO
logs and the ECO report::

    route scan hops: 39 padded to 40.0 ps with 87 cells
    [INFO DRT-0199]   Number of violations = 0.
    eco cells: 0 added, 103 resized, 0 moved; 348 nets routed again
    scan hops between the clock trees: 0 padded to 30.0 ps at FF with 0 cells
    cells 37854, cell area 4736.71 um2, utilization 60.36%
    scan hops between the clock trees, extracted, scan free: worst u_input.slope[16]$_DFFE_PP_/SI (half_clk to qtr_clk) 13.4 ps at FF
    core_clk slow setup worst 23.6 ps, total 0.0 ps, hold worst 30.7 ps, total 0.0 ps
    half_clk slow setup worst 3.2 ps, total 0.0 ps, hold worst 39.7 ps, total 0.0 ps
    qtr_clk slow setup worst 133.0 ps, total 0.0 ps, hold worst 39.4 ps, total 0.0 ps

Sign-off (``signoff run signoff/txbf_beam.toml -j 4``, 970 s)::

    PASS  slack        30 of 30 items passed, 363 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=4736.7 wire_length_um=1.7155e+05 power_mw=13.844 period_ns=0.8889 setup_slack_ns=0.003414 hold_slack_ns=0.011837 ...
    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS is +3.4 ps (run 12: +1.7 ps), hold at FF +11.8 ps (+11.7 ps).

Flat timing (``make flat-timing``) on run 18's sign-off netlist and SPEF
with the top of the release run, which was built on run 12's views::

    session     group         setup WNS       TNS   failing  hold WNS       TNS   failing
    func SS     core_clk          +23.6       0.0         0     +30.7       0.0         0
    func FF     core_clk         +294.7       0.0         0      +9.8       0.0         0
    shift SS    scan_clk        +4144.4       0.0         0     +20.0       0.0         0
    shift FF    scan_clk        +4815.4       0.0         0      +4.4       0.0         0
    PASS flat setup slack: worst +23.6 ps at func SS core_clk, u_beam3/lane[1].u_lane.k1_sum[10]$_DFF_P_/QN to u_beam3/lane[1].u_lane.zi_upper[18]$_DFF_P_/D, 0 failing endpoints (limit +0.0 ps)
    PASS flat hold slack: worst +4.4 ps at shift FF scan_clk, u_beam1/four.u_collect.out_first$_SDFF_PN0_/QN to u_beam1/u_input.slope[16]$_DFFE_PP_/SI, 0 failing endpoints (limit +0.0 ps)

Shift-mode hold at FF goes from -5.1 ps on 16 hops to +4.4 ps; the worst
hop is now one from half_clk into qtr_clk, which the partition held at
13.4 ps (about 9 ps worse flat). Functional hold at FF reads +9.8 ps
(+10.1 ps before).

The top on run 18's views
-------------------------

Run top 10 (runs/top_10.rst) is the top's flow on run 18's views, in run
18's folder: SIGNOFF PASS with setup +33.5 ps and hold +10.0 ps, and flat
timing passes in both modes (shift-mode hold at FF +3.1 ps). Neither run is
from a clean checkout, and release 1.0 (commit c59cdc4,
runs/release_1_0.rst) keeps run 12's partition and the flat shift-mode
miss.
