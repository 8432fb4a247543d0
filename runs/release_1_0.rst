Release 1.0: make signoff and make handoff from a clean checkout
================================================================

The release run builds both levels from a clean checkout of commit c59cdc4
into an empty build folder (``build`` a link to a new, empty cache folder),
with ``HOME`` unset, on one machine of 15 cores::

    env -u HOME make signoff      # 14:53:50 to 17:41:31, exit status 2 (see Reports)
    env -u HOME make handoff TOP_BEAM_VIEWS=build/txbf_beam/views   # 17:44:37 to 17:51:16

``make signoff`` runs the partition flow, then the partition's sign-off
beside the top's flow, the top's sign-off, and the reports, the four-state
run and the scan shift simulation (``signoff run`` with ``--record`` at
both levels, so that runs/signoff.csv is the table this run wrote).

A first try from commit d561a31, started at 13:28, built the partition and
signed it off with the same figures as below, and stopped in the top's
clock tree hold stage::

    Error: cts_hold.tcl, 27 couldn't open "build/txbf/reports/cts.rpt": no such file or directory

No earlier top build had started from an empty folder, and no stage before
that one made ``build/txbf/reports``. Commit c59cdc4 makes every top stage
create it; the release run above started again from an empty folder on
that commit. The first try's top was carried on from its stage files with
the fix, as a scout of the steps after it (top ECO steps identical to
run 9's); its figures are not used here.

Partition
---------

Partition flow from 14:53:50 to 15:55:43 (views written), under load from
the scout and other runs. The ECO took the same steps as run 12, and the
views came out byte-identical to those of the first try. Sign-off
(``signoff run signoff/txbf_beam.toml -j 6 --record``), from the run's log::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 28 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 294 s
    PASS  parasitics   3 of 3 items passed, 299 s
    PASS  slack        30 of 30 items passed, 299 s
    PASS  corners      11 of 11 items passed, 299 s
    PASS  crossings    2 of 2 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 493 s
    PASS  constrained  19 of 19 items passed, 493 s
    PASS  clocks       16 of 16 items passed, 493 s
    PASS  sdc          22 of 22 items passed, 494 s
    PASS  equiv        5 of 5 items passed, 494 s
    PASS  rtl          5 of 5 items passed, 692 s
    PASS  power        5 of 5 items passed, 759 s
    PASS  routing      6 of 6 items passed, 809 s
    PASS  gatesim      20 of 20 items passed, 931 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 967 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=36327 die_area_um2=8678 core_area_um2=7847.5 cell_area_um2=4730.4 wire_length_um=1.7095e+05 power_mw=13.84 period_ns=0.8889 setup_slack_ns=0.00174 hold_slack_ns=0.011676 timed_endpoints=10944 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top level
---------

Top flow from 15:55:43 (synthesis, once the partition's views existed) to
17:18:29 (GDS of the second ECO round), eight threads; the ECO took the same
steps as run 9 (round 1: 16 leaf-split buffers, 0 setup cells, 27
functional and 10 shift-mode hold buffers; round 2: 0, 27 and 54), and the
scout's top databases came out byte-identical. Sign-off (``signoff run
signoff/txbf.toml -j 12 --record``), 17:18:29 to 17:34:43, from the run's
log::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 20 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  crossings    6 of 6 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  electrical   13 of 13 items passed, 58 s
    PASS  corners      11 of 11 items passed, 59 s
    PASS  slack        39 of 39 items passed, 60 s
    PASS  macros       11 of 11 items passed, 113 s
    PASS  gatesim      20 of 20 items passed, 126 s
    PASS  clocks       19 of 19 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 267 s
    PASS  power        4 of 4 items passed, 268 s
    PASS  sdc          22 of 22 items passed, 270 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 376 s
    PASS  ir           2 of 2 items passed, 399 s
    PASS  lvs          7 of 7 items passed, 458 s
    PASS  rtl          6 of 6 items passed, 547 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=14856 die_area_um2=70340 core_area_um2=69763 cell_area_um2=3118.2 wire_length_um=3.576e+05 power_mw=87.522 period_ns=0.8889 setup_slack_ns=0.025997 hold_slack_ns=0.005727 timed_endpoints=15888 exceptions=18 excepted_endpoints=284 max_delays_ns=14.444 lane_cycles_per_subcarrier=16 latency_lane_budget=321
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Reports
-------

The project's reports ran from 17:34:43 to 17:41:31. Their verdict lines
(the 16 pin-spread lines, all PASS, and the hold-buffer counts left out)::

    PASS flat setup slack: worst +21.8 ps at func SS core_clk, u_beam3/lane[3].u_lane.k1_carry[2]$_DFF_P_/QN to u_beam3/lane[3].u_lane.zi_upper[16]$_DFF_P_/D, 0 failing endpoints (limit +0.0 ps)
    FAIL flat hold slack: worst -5.1 ps at shift FF scan_clk, u_beam1/lane[0].u_lane.quadrant[1]$_DFF_P_/QN to u_beam1/u_input.scaled_i[6]$_DFF_P_/SI, 16 failing endpoints (limit +0.0 ps)
    PASS flat annotation and paths: every loaded net annotated, every clock timed for setup and hold
    PASS flat constraints: at most 0 unconstrained endpoints and no unclocked register
    PASS flat reading: no warning from the readers, the link or the constraints beyond those allowed (warning 1010)
    PASS crossing skew SS core_clk to half_clk: +27.8 ps, worst of 3389 pairs (limit 60.0 ps either way)
    PASS crossing skew SS half_clk to core_clk: -23.8 ps, worst of 308 pairs (limit 60.0 ps either way)
    PASS crossing skew SS core_clk to qtr_clk: -49.8 ps, worst of 810 pairs (limit 60.0 ps either way)
    PASS crossing skew SS qtr_clk to core_clk: +43.0 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to half_clk: -17.0 ps, worst of 3389 pairs (limit 60.0 ps either way)
    PASS crossing skew FF half_clk to core_clk: +14.8 ps, worst of 308 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to qtr_clk: -34.8 ps, worst of 810 pairs (limit 60.0 ps either way)
    PASS crossing skew FF qtr_clk to core_clk: +31.1 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS core_clk SS skew: 18.3 ps (limit 100 ps)
    PASS core_clk SS insertion: 517.9 ps at most (limit 600 ps)
    PASS core_clk FF skew: 16.6 ps (limit 100 ps)
    PASS core_clk FF insertion: 312.6 ps at most (limit 600 ps)
    PASS half_clk SS skew: 58.8 ps (limit 100 ps)
    PASS half_clk SS insertion: 534.5 ps at most (limit 715 ps)
    PASS half_clk FF skew: 40.0 ps (limit 100 ps)
    PASS half_clk FF insertion: 311.1 ps at most (limit 715 ps)
    PASS qtr_clk SS skew: 69.1 ps (limit 100 ps)
    PASS qtr_clk SS insertion: 532.1 ps at most (limit 715 ps)
    PASS qtr_clk FF skew: 42.0 ps (limit 100 ps)
    PASS qtr_clk FF insertion: 303.9 ps at most (limit 715 ps)
    PASS reg_clk SS skew: 34.3 ps (limit 100 ps)
    PASS reg_clk FF skew: 19.5 ps (limit 100 ps)
    PASS txbf_beam SLVT share: 279 of 37767 cells, 0.74% (limit 28%)
    PASS txbf_beam utilization: 56.72% of the core placed (build/txbf_beam/5_place.odb, 34656 cells, 4451.4 um2; limit 58%), 60.28% routed (build/txbf_beam/9_eco.odb)
    PASS txbf SLVT share: 336 of 21830 cells, 1.54% (limit 28%)
    PASS flat SLVT share: 0.84% over 4 partition copies and the top (limit 28%)
    FAIL R5 txbf_beam: 360 clock nets, 5273.0 um of wire, 72.8 um off M4-M5 beyond the stubs and leaf pieces, longest core_clk 57.06 um on M2 at (67.80, 0.04); ...
    FAIL R5 txbf: 429 clock nets, 8828.5 um of wire, 222.3 um off M5-M6-M7 beyond the stubs and leaf pieces, longest clknet_split_22007 22.90 um on M2 at (78.63, 85.09); ...
    PASS R7: overflow 0 at the pin faces of 10 SRAMs, 3 in all (3 markers in build/txbf/reports/route_congestion.rpt)
    xstate: PASS
    txbf_beam scan shift: PASS (8 chains, 710 cycles)
    txbf_beam_place scan shift: PASS (8 chains, 710 cycles)
    txbf scan shift: PASS (6 chains, 901 cycles)
    failed: flat-timing layout-review

``make signoff`` runs every step and fails at the end if one failed, so it
exited with status 2 on the two reports that stay open in signoff/pending
(flat shift-mode hold at FF and R5); both levels' sign-off passed. The
reports and runs/signoff.csv that the run wrote are byte-identical to the
committed ones of runs top 9 and partition 12, and so are the layout
pictures.

Hand-off
--------

The first ``make handoff``, as the README of c59cdc4 gave it, started at
17:41:42 and began to build the top again from synthesis: at that commit
the hand-off's rules reach the top's databases through the top's stage
rules, and ``TOP_BEAM_VIEWS`` left at its default names the early views of
the placed partition, whose stamps differ from the routed views' that
``make signoff`` passes. It was stopped at 17:44 in the top's clock tree
stage, after it had rewritten the top's synthesis, floorplan, grid, scan and
placement stage files; the clock tree and every later database, which
sign-off read, were untouched. Those five stage files and their stamps were
put back from the scout's build (the same commit and inputs, whose clock
tree, route, final and ECO databases are byte-identical to this run's), the
stamps of every top stage then recomputed unchanged with the routed views
named, and the hand-off folder emptied. ``make handoff
TOP_BEAM_VIEWS=build/txbf_beam/views`` then ran without touching a flow
stage, wrote the views and read each back (exit status 0). Its manifest::

    txbf_beam and txbf hand-off, every corner (slow SS, typical TT, fast FF) read back in func and shift mode
    txbf_beam/txbf_beam.gds          51822620  copied from /var/cache/txbf-release/repo/build/txbf_beam/eco.gds
    txbf_beam/txbf_beam.lef             61299  copied from /var/cache/txbf-release/repo/build/txbf_beam/views/txbf_beam.lef
    txbf_beam/txbf_beam.v             4119746  copied from /var/cache/txbf-release/repo/build/txbf_beam/eco.v
    txbf_beam/txbf_beam_slow.lib       358539  copied from /var/cache/txbf-release/repo/build/txbf_beam/views/txbf_beam_slow.lib
    txbf_beam/txbf_beam_slow.spef    62643779  copied from /var/cache/txbf-release/repo/build/signoff/txbf_beam/parasitics/SS.spef
    txbf_beam/txbf_beam_typical.lib     357647  copied from /var/cache/txbf-release/repo/build/txbf_beam/views/txbf_beam_typical.lib
    txbf_beam/txbf_beam_typical.spef   62643779  copied from /var/cache/txbf-release/repo/build/signoff/txbf_beam/parasitics/TT.spef
    txbf_beam/txbf_beam_fast.lib       357362  copied from /var/cache/txbf-release/repo/build/txbf_beam/views/txbf_beam_fast.lib
    txbf_beam/txbf_beam_fast.spef    62643779  copied from /var/cache/txbf-release/repo/build/signoff/txbf_beam/parasitics/FF.spef
    txbf_beam/txbf_beam.func.sdc         3473  copied from /var/cache/txbf-release/repo/constraints/txbf_beam.func.sdc; it sources /opt/signoff/sdc.tcl
    txbf_beam/txbf_beam.shift.sdc        1752  copied from /var/cache/txbf-release/repo/constraints/txbf_beam.shift.sdc; it sources /opt/signoff/sdc.tcl
    txbf/txbf.gds                    90595622  copied from /var/cache/txbf-release/repo/build/txbf/eco.gds
    txbf/txbf.lef                      129740  write_abstract_lef -bloat_occupied_layers on /var/cache/txbf-release/repo/build/txbf/eco.odb
    txbf/txbf.v                       2504929  copied from /var/cache/txbf-release/repo/build/txbf/eco.v
    txbf/txbf_slow.lib                 152339  write_timing_model on /var/cache/txbf-release/repo/build/txbf/eco.odb with txbf_slow.spef and txbf_beam_...
    txbf/txbf_slow.spef              33199258  copied from /var/cache/txbf-release/repo/build/signoff/txbf/parasitics/SS.spef
    txbf/txbf_typical.lib              152169  write_timing_model on /var/cache/txbf-release/repo/build/txbf/eco.odb with txbf_typical.spef and txbf_be...
    txbf/txbf_typical.spef           33199258  copied from /var/cache/txbf-release/repo/build/signoff/txbf/parasitics/TT.spef
    txbf/txbf_fast.lib                 152115  write_timing_model on /var/cache/txbf-release/repo/build/txbf/eco.odb with txbf_fast.spef and txbf_beam_...
    txbf/txbf_fast.spef              33199258  copied from /var/cache/txbf-release/repo/build/signoff/txbf/parasitics/FF.spef
    txbf/txbf.func.sdc                   5388  copied from /var/cache/txbf-release/repo/constraints/txbf.func.sdc; it sources /opt/signoff/sdc.tcl
    txbf/txbf.shift.sdc                  2064  copied from /var/cache/txbf-release/repo/constraints/txbf.shift.sdc; it sources /opt/signoff/sdc.tcl

Each corner and mode read back in OpenSTA (func and shift at SS, TT and
FF, both levels); the top's FF shift read-back, for one, reports 21,844
instances, 74 drivers without parasitics and none of them loaded, and min
slack +5.7 ps. KLayout read both GDS files: ``txbf``, 304.344 x 231.120 um
with 163 cells under it, and ``txbf_beam``, 129.600 x 66.960 um with 129.
The commit after c59cdc4 makes a plain ``make handoff`` pass the routed
partition's views itself.

The release bars
----------------

After the hand-off, ``signoff run --release`` ran on the release build at
both levels, each into a folder of its own (``-j 6`` and ``-j 8``)::

    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` the record check compares the figures with
runs/signoff.csv and passes at both levels (19 and 22 items).

Against the closure runs
------------------------

Every figure that sign-off recorded (17 of the partition, 20 of the top)
equals that of partition run 12 and top run 9: runs/signoff.csv as this run
rewrote it is byte-identical to the committed table. The README's targets
table therefore names the release run, with those runs beside it.

Not in the release: the flow change of partition run 18 (scan hops padded
in the route stage, runs/txbf_beam_10_hops.rst) and the fix that makes a
plain ``make handoff`` build on the routed partition's views, both
committed after c59cdc4.
