Release 1.1: make signoff and make handoff from a clean checkout
================================================================

The release run builds both levels from a clean checkout of commit 16fb02f
into an empty build folder (``build`` a link to a new, empty cache folder),
with ``HOME`` unset, on one machine of 15 cores, then runs the release
bars and the hand-off on that build::

    env -u HOME make signoff      # 23:33:42 to 01:29:59, exit status 2 (see Reports)
    env -u HOME signoff run signoff/txbf_beam.toml -j 6 --release --out build/signoff_release_beam
    env -u HOME signoff run signoff/txbf.toml -j 8 --release --out build/signoff_release_top
    env -u HOME make handoff

A first try from commit b86c2ab, started at 22:50, also routed globally
once more after the last incremental global route of the partition's route
stage and of the top's detail stage, and built the top's tree with leaf
clusters within 15 um. Its partition ECO stopped in detailed routing::

    [ERROR DRT-1231] Pin u_step.arrived_step\[14\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 171 DRT-1231

``make signoff`` carried on to sign-off runs that had nothing to read, and
the try was stopped. Commit 16fb02f takes those three changes out, so the
partition flow is that of partition run 19, and the release run started
again from an empty folder on it.

Partition
---------

Partition flow from 23:33:42 to 00:14:51 (views written). The ECO's report
is identical to partition run 19's, and the three Liberty views are
byte-identical to run 19's. Sign-off (``signoff run
signoff/txbf_beam.toml -j 6 --record``), from the run's log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 17 s
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        30 of 30 items passed, 106 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  exceptions   3 of 3 items passed, 200 s
    PASS  constrained  19 of 19 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 200 s
    PASS  sdc          22 of 22 items passed, 200 s
    PASS  rtl          5 of 5 items passed, 262 s
    PASS  equiv        5 of 5 items passed, 264 s
    PASS  power        5 of 5 items passed, 276 s
    PASS  routing      6 of 6 items passed, 329 s
    PASS  ir           2 of 2 items passed, 374 s
    PASS  gatesim      20 of 20 items passed, 431 s
    PASS  drc          3 of 3 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 504 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=36219 die_area_um2=8678 core_area_um2=7847.5 cell_area_um
    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top level
---------

Top flow from 00:15 (synthesis, once the partition's views existed) to
01:12:23 (GDS of the second ECO round), eight threads. Sign-off (``signoff
run signoff/txbf.toml -j 12 --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 19 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  electrical   13 of 13 items passed, 51 s
    PASS  slack        39 of 39 items passed, 52 s
    PASS  crossings    6 of 6 items passed, 59 s
    PASS  corners      11 of 11 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  macros       11 of 11 items passed, 80 s
    PASS  clocks       19 of 19 items passed, 140 s
    PASS  constrained  19 of 19 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  sdc          22 of 22 items passed, 207 s
    PASS  power        4 of 4 items passed, 207 s
    PASS  routing      6 of 6 items passed, 221 s
    PASS  ir           2 of 2 items passed, 310 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  rtl          6 of 6 items passed, 398 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=14856 die_area_um2=70340 core_area_um2=69763 cell_area_um2=3123.5 wire_length_um=3.5712e+05 power_mw=87.279
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Reports
-------

The reports of ``make signoff`` (runs/*.txt, written by this run), their
verdict lines::

    PASS flat setup slack: worst +12.6 ps at func SS qtr_clk, u_clkrst.core_reset_n$_SDFFE_PP0P_/QN to u_egress.egr_data[76]$_SDFF_PN0_/D, 0 failing endpoints (limit +0.0 ps)
    PASS flat hold slack: worst +4.7 ps at shift FF scan_clk, u_beam0/lane[1].u_lane.sample[7]$_SDFF_PN1_/QN to u_beam0/four.u_collect.out_data[70]$_SDFF_PN0_/SI, 0 failing endpoints (limit +0.0 ps)
    PASS flat annotation and paths: every loaded net annotated, every clock timed for setup and hold
    PASS flat constraints: at most 0 unconstrained endpoints and no unclocked register
    PASS flat reading: no warning from the readers, the link or the constraints beyond those allowed (warning 1010)
    PASS crossing skew SS core_clk to half_clk: +42.4 ps, worst of 3453 pairs (limit 60.0 ps either way)
    PASS crossing skew SS half_clk to core_clk: -41.3 ps, worst of 380 pairs (limit 60.0 ps either way)
    FAIL crossing skew SS core_clk to qtr_clk: -60.7 ps, worst of 798 pairs (limit 60.0 ps either way)
    PASS crossing skew SS qtr_clk to core_clk: -50.3 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to half_clk: -18.5 ps, worst of 3453 pairs (limit 60.0 ps either way)
    PASS crossing skew FF half_clk to core_clk: -10.7 ps, worst of 380 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to qtr_clk: -40.9 ps, worst of 798 pairs (limit 60.0 ps either way)
    PASS crossing skew FF qtr_clk to core_clk: +32.0 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS core_clk SS skew: 46.6 ps (limit 100 ps)
    PASS core_clk SS insertion: 515.8 ps at most (limit 600 ps)
    PASS core_clk FF skew: 20.9 ps (limit 100 ps)
    PASS core_clk FF insertion: 300.3 ps at most (limit 600 ps)
    PASS half_clk SS skew: 62.9 ps (limit 100 ps)
    PASS half_clk SS insertion: 528.2 ps at most (limit 715 ps)
    PASS half_clk FF skew: 49.3 ps (limit 100 ps)
    PASS half_clk FF insertion: 313.0 ps at most (limit 715 ps)
    PASS qtr_clk SS skew: 70.5 ps (limit 100 ps)
    PASS qtr_clk SS insertion: 525.0 ps at most (limit 715 ps)
    PASS qtr_clk FF skew: 41.1 ps (limit 100 ps)
    PASS qtr_clk FF insertion: 299.8 ps at most (limit 715 ps)
    PASS reg_clk SS skew: 33.3 ps (limit 100 ps)
    PASS reg_clk FF skew: 18.5 ps (limit 100 ps)
    PASS txbf_beam SLVT share: 185 of 37632 cells, 0.49% (limit 28%)
    PASS txbf_beam utilization: 56.44% of the core placed (build/txbf_beam/5_place.odb, 34393 cells, 4428.9 um2; limit 58%), 60.10% routed (build/txbf_beam/9_eco.odb)
    PASS txbf SLVT share: 305 of 21860 cells, 1.40% (limit 28%)
    PASS flat SLVT share: 0.61% over 4 partition copies and the top (limit 28%)
    FAIL R5 txbf_beam: 360 clock nets, 5175.2 um of wire, 47.6 um off M4-M5 beyond the stubs and leaf pieces, longest clknet_leaf_35_core_clk 15.62 um on M2 at (39.47, 31.82); clknet_4_7_0_core_clk 7.29 um on M3 at (59.05, 4
    FAIL R5 txbf: 423 clock nets, 8669.4 um of wire, 188.5 um off M5-M6-M7 beyond the stubs and leaf pieces, longest clknet_4_5_0_clk_reg 24.88 um on M2 at (71.83, 90.41); clknet_split_22012 22.90 um on M2 at (78.63, 85.09);
    PASS R7: overflow 0 at the pin faces of 10 SRAMs, 2 in all (1 markers in build/txbf/reports/route_congestion.rpt)
    FAIL pin spread u_beam0 func SS: no clock arrival at qtr_clk
    FAIL pin spread u_beam0 func FF: no clock arrival at qtr_clk
    FAIL pin spread u_beam0 shift SS: no clock arrival at qtr_clk
    FAIL pin spread u_beam0 shift FF: no clock arrival at qtr_clk
    PASS hold buffers hold*: 3954 found
    PASS hold buffers clk_half_scan_delay_*: 5 found
    PASS hold buffers clk_qtr_scan_delay_*: 6 found
    PASS hold buffers clk_reg_scan_delay_*: 13 found
    PASS attribution: 3978 of 3978 hold buffers reach an endpoint
    xstate: PASS
    txbf_beam scan shift: PASS (8 chains, 710 cycles)
    txbf_beam_place scan shift: PASS (8 chains, 710 cycles)
    txbf scan shift: PASS (6 chains, 901 cycles)

    failed: crossing-skew layout-review pin-spread

The same pin spread line for u_beam1 to u_beam3 is left out. Three
reports failed:

- R5 at both levels, a pending row with its causes and the attempts made.
- Crossing skew at SS, core_clk to qtr_clk: -60.7 ps against 60, from
  u_clkrst.core_reset_n (515.2 ps) to u_egress.egr_data[319] (454.5 ps).
  Release 1.0 read -49.8 ps and run top 10 -50.7 ps, and the top's tree
  stage reached the same insertion target as in run top 10 (531.2 ps at
  SS). It is a pending row.
- Pin spread: no qtr_clk arrival at any copy. The report took a clock
  pin's active edge from its clock-to-output arcs alone. In release 1.0's
  view a scan chain ended on a qtr_clk register, and its arc gave the
  edge; in run 19's view none does, and qtr_clk has setup and hold checks
  only. Commit 49b9abe takes the edge from those checks when there is no
  such arc. Its report on this build (runs/pin_spread.txt) passes: 3.8 to
  12.5 ps functional and 1.9 to 10.4 ps in shift mode, against 20, and its
  own fault test still fails at a limit of 1 ps and on an unconnected pin.

Release bars and hand-off
-------------------------

``signoff run --release`` on the release build, both levels side by side,
from 01:30 to 01:47:04, the
last lines of each::

    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` from 01:47:04 to 01:56:45, exit status 0, with no
``TOP_BEAM_VIEWS`` on the command line. It read every view back, and the
manifest sets each read-back's worst slacks with the stand-alone SDC views
beside sign-off's (ps)::

    level      corner   mode        setup   sign-off       hold   sign-off
    txbf_beam  slow     func       28.688     28.688     30.081     30.081
    txbf_beam  slow     shift    5215.734   5215.734     31.306     31.306
    txbf_beam  typical  func      129.999    130.000     18.568     18.568
    txbf_beam  typical  shift    5365.353   5365.353     17.136     17.135
    txbf_beam  fast     func      175.005    175.005     10.105     10.105
    txbf_beam  fast     shift    5444.647   5444.647      6.615      6.615
    txbf       slow     func       12.581     12.581     34.587     34.587
    txbf       slow     shift    4116.537   4116.537     16.009     16.008
    txbf       typical  func      169.345    169.345     18.589     18.589
    txbf       typical  shift    4553.275   4553.276     15.474     15.474
    txbf       fast     func      250.263    250.263     10.479     10.479
    txbf       fast     shift    4799.367   4799.366      9.844      9.843

Release 1.1 is therefore signed off by the command at both levels, with
flat timing passing, but is not a signed-off design.
