Release 1.2: make signoff and make handoff from a clean checkout
================================================================

Release 1.2 keeps the goals of release 1.1 and takes up the two reports
that release 1.1 missed, the crossing skew and R5 (records
runs/clock_layers.rst and runs/release_1_1.rst). The release run builds
both levels from a clean checkout of commit dfcca29 into an empty build
folder (``build`` a link to a new, empty cache folder), with ``HOME``
unset, on one machine of 15 cores, then runs the release bars and the
hand-off on that build::

    env -u HOME make signoff      # 04:22:47 to 06:33:37, exit status 2 (see Reports)
    env -u HOME signoff run signoff/txbf_beam.toml -j 6 --release --out build/signoff_release_beam
    env -u HOME signoff run signoff/txbf.toml -j 8 --release --out build/signoff_release_top
    env -u HOME make handoff

The release bars and the hand-off ran side by side.

Partition
---------

Partition flow from 04:22:47 to 05:07:41 (views written), eight threads.
Its ECO database, DEF and Liberty views are byte-identical to partition run
21's. The route stage held all 357 drivers of clock nets through its
legalization and then routed the block globally once more; the ECO's
detailed route ended with 0 violations and did not stop with DRT-1231.
Sign-off (``signoff run signoff/txbf_beam.toml -j 6 --record``), from the
run's log, notes left out::

    signoff 1.6d: txbf_beam (block, asap7); logs in /var/cache/rel12/build/signoff/txbf_beam
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 18 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  equiv        5 of 5 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        30 of 30 items passed, 78 s
    PASS  corners      11 of 11 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 271 s
    PASS  rtl          5 of 5 items passed, 291 s
    PASS  constrained  19 of 19 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 326 s
    PASS  exceptions   3 of 3 items passed, 326 s
    PASS  sdc          22 of 22 items passed, 326 s
    PASS  routing      6 of 6 items passed, 352 s
    PASS  power        5 of 5 items passed, 357 s
    PASS  ir           2 of 2 items passed, 419 s
    PASS  gatesim      20 of 20 items passed, 499 s
    PASS  drc          3 of 3 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 564 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=36219 die_area_um2=8678 core_area_um2=7847.5 cell_area_um
    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top level
---------

Top flow from 05:08 (synthesis, once the partition's views existed) to
06:14:23 (GDS of the second ECO round), eight threads. The tree stage split
16 long leaves, moved 14 dummy loads beside their buffers and aimed the
core_clk registers 20 ps ahead of the insertion target of 532.9 ps
(``core_clk: 14 buffers, 1.2 ps early``). The route, shift and detail
stages held 403 to 428 of their 412 to 431 clock cells through each
legalization, and the detail stage then routed the design globally once
more. That full route left one net between tree buffers,
``clknet_3_5__leaf_clk_half``, with 33.1 um of guides on M1 to M4, for a
reason not found; the ECO's far-leaf cut added a load to it, and the ECO's
route put it back on the clock layers. The ECO's first round cut 11 leaves
and then 3 more::

    far leaves split in pass 0: 11
    far leaves split in pass 1: 3
    far leaves split in pass 2: 0

After the first round, setup at SS read -21.1 ps on the domain reset into
the egress (``u_clkrst.core_reset_n`` to ``u_egress.egr_data[54]``); the
second round's sizing (2 cells) took it to +13.9 ps on the unchanged
extraction, and the extraction of the second round gave +9.8 ps. Sign-off
(``signoff run signoff/txbf.toml -j 12 --record``), notes left out::

    signoff 1.6d: txbf (block, asap7); logs in /var/cache/rel12/build/signoff/txbf
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 18 s
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 51 s
    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  crossings    6 of 6 items passed, 61 s
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  slack        39 of 39 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  corners      11 of 11 items passed, 66 s
    PASS  macros       11 of 11 items passed, 103 s
    PASS  clocks       19 of 19 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 211 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  exceptions   3 of 3 items passed, 229 s
    PASS  sdc          22 of 22 items passed, 235 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  power        4 of 4 items passed, 262 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 403 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  rtl          6 of 6 items passed, 472 s
    PASS  drc          3 of 3 items passed, 791 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=14856 die_area_um2=70340 core_area_um2=69763 cell_area_um
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Reports
-------

The reports of ``make signoff`` (runs/*.txt, written by this run), their
verdict lines; the pin spread lines of u_beam1 to u_beam3 are left out
here::

    PASS flat setup slack: worst +9.8 ps at func SS qtr_clk, u_clkrst.core_reset_n$_SDFFE_PP0P_/QN to u_egress.egr_data[205]$_SDFF_PN0_/D, 0 failing endpoints (limit +0.0 ps)
    PASS flat hold slack: worst +6.6 ps at shift FF scan_clk, u_beam0/four.u_collect.pair[198]$_DFFE_PP_/QN to u_beam0/four.u_collect.out_data[198]$_SDFF_PN0_/D, 0 failing endpoints (limit +0.0 ps)
    PASS flat annotation and paths: every loaded net annotated, every clock timed for setup and hold
    PASS flat constraints: at most 0 unconstrained endpoints and no unclocked register
    PASS flat reading: no warning from the readers, the link or the constraints beyond those allowed (warning 1010)
    PASS crossing skew SS core_clk to half_clk: +38.8 ps, worst of 3453 pairs (limit 60.0 ps either way)
    PASS crossing skew SS half_clk to core_clk: -37.8 ps, worst of 380 pairs (limit 60.0 ps either way)
    PASS crossing skew SS core_clk to qtr_clk: +39.9 ps, worst of 798 pairs (limit 60.0 ps either way)
    PASS crossing skew SS qtr_clk to core_clk: -41.3 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to half_clk: +11.3 ps, worst of 3453 pairs (limit 60.0 ps either way)
    PASS crossing skew FF half_clk to core_clk: -10.4 ps, worst of 380 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to qtr_clk: -25.1 ps, worst of 798 pairs (limit 60.0 ps either way)
    PASS crossing skew FF qtr_clk to core_clk: -12.2 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS core_clk SS skew: 29.8 ps (limit 100 ps)
    PASS core_clk SS insertion: 505.4 ps at most (limit 600 ps)
    PASS core_clk FF skew: 18.2 ps (limit 100 ps)
    PASS core_clk FF insertion: 301.4 ps at most (limit 600 ps)
    PASS half_clk SS skew: 72.8 ps (limit 100 ps)
    PASS half_clk SS insertion: 535.9 ps at most (limit 715 ps)
    PASS half_clk FF skew: 47.1 ps (limit 100 ps)
    PASS half_clk FF insertion: 311.6 ps at most (limit 715 ps)
    PASS qtr_clk SS skew: 69.0 ps (limit 100 ps)
    PASS qtr_clk SS insertion: 528.4 ps at most (limit 715 ps)
    PASS qtr_clk FF skew: 46.5 ps (limit 100 ps)
    PASS qtr_clk FF insertion: 305.6 ps at most (limit 715 ps)
    PASS reg_clk SS skew: 36.4 ps (limit 100 ps)
    PASS reg_clk FF skew: 20.1 ps (limit 100 ps)
    PASS txbf_beam SLVT share: 193 of 37680 cells, 0.51% (limit 28%)
    PASS txbf_beam utilization: 56.44% of the core placed (build/txbf_beam/5_place.odb, 34393 cells, 4428.9 um2; limit 58%), 60.14% routed (build/txbf_beam/9_eco.odb)
    PASS txbf SLVT share: 319 of 22558 cells, 1.41% (limit 28%)
    PASS flat SLVT share: 0.63% over 4 partition copies and the top (limit 28%)
    FAIL R5 txbf_beam: 360 clock nets, 5111.8 um of wire, 16.4 um off M4-M5 beyond the stubs and leaf pieces, longest clknet_5_21__leaf_core_clk 2.64 um on M3 at (123.53, 8.80); clknet_5_13__leaf_core_clk 2.31 um on M3 at (65.17, 29.48); clknet
    FAIL R5 txbf: 448 clock nets, 8309.3 um of wire, 26.8 um off M5-M6-M7 beyond the stubs and leaf pieces, longest clknet_3_3_0_clk_qtr 2.38 um on M3 at (124.06, 151.98); u_beam2_half_clk_pin2051 1.84 um on M4 at (124.25, 68.99); u_beam0_core_
    PASS R7: overflow 0 at the pin faces of 10 SRAMs, 3 in all (2 markers in build/txbf/reports/route_congestion.rpt)
    PASS pin spread u_beam0 func SS: 12.8 ps (limit 20 ps)
    PASS pin spread u_beam0 func FF: 13.8 ps (limit 20 ps)
    PASS pin spread u_beam0 shift SS: 13.9 ps (limit 20 ps)
    PASS pin spread u_beam0 shift FF: 2.6 ps (limit 20 ps)
    PASS hold buffers hold*: 4621 found
    PASS hold buffers clk_half_scan_delay_*: 5 found
    PASS hold buffers clk_qtr_scan_delay_*: 6 found
    PASS hold buffers clk_reg_scan_delay_*: 13 found
    PASS attribution: 4645 of 4645 hold buffers reach an endpoint
    xstate: PASS
    txbf_beam scan shift: PASS (8 chains, 710 cycles)
    txbf_beam_place scan shift: PASS (8 chains, 710 cycles)
    txbf scan shift: PASS (6 chains, 901 cycles)
    failed: layout-review

One report failed: R5 at both levels, on pieces of 0.1 to 2.64 um where
the detailed router reaches a pin from outside its guide cell (16.4 um in
the partition, 26.8 um at the top; release 1.1: 47.6 and 188.5 um). It is
a pending row with its causes and the attempts made. The crossing skew,
which failed in release 1.1 (-60.7 ps), passes at both corners: the worst
pair is -41.3 ps at SS, inside a partition, and the top's domain reset
reads -25.1 ps at FF against the egress.

The top's hold buffers rose from 3,978 to 4,645 (runs/hold_classes.txt)
and its setup margin at SS fell from 12.6 to 9.8 ps; both are listed.

Release bars and hand-off
-------------------------

``signoff run --release`` on the release build, both levels side by side,
from 06:35 to 06:47:00 (partition) and 06:55:12 (top), the last lines of
each::

    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, beside them, from 06:35:01 to 06:48:02, exit status 0,
with no ``TOP_BEAM_VIEWS`` on the command line. It read every view back,
and the manifest sets each read-back's worst slacks with the stand-alone
SDC views beside sign-off's (ps)::

    level      corner   mode        setup   sign-off       hold   sign-off
    txbf_beam  slow     func       29.938     29.938     31.402     31.402
    txbf_beam  slow     shift    5225.288   5225.288     31.402     31.402
    txbf_beam  typical  func      113.923    113.924     18.720     18.720
    txbf_beam  typical  shift    5373.153   5373.153     18.720     18.720
    txbf_beam  fast     func      154.890    154.890     10.376     10.376
    txbf_beam  fast     shift    5434.687   5434.687      9.044      9.044
    txbf       slow     func        9.837      9.837     25.014     25.014
    txbf       slow     shift    4139.569   4139.569     11.966     11.966
    txbf       typical  func      174.016    174.016     18.632     18.632
    txbf       typical  shift    4570.733   4570.733     12.849     12.849
    txbf       fast     func      261.422    261.422     10.699     10.699
    txbf       fast     shift    4813.664   4813.663     10.276     10.276

Release 1.2 is therefore signed off by the command at both levels, with
every own report but R5 passing, and is not a signed-off design: R5 stays
open at both levels on pin access.
