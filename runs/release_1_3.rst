Release 1.3: make signoff from a clean checkout of a957019
==========================================================

Release 1.3 keeps the goals of release 1.2 and changes the top alone
(records runs/top_15_hold.rst, runs/release_1_3_try.rst,
runs/release_1_3_try4.rst and runs/release_1_3_trim_trial.rst). Since
the fourth try, commit a957019 sizes the three scan-clock trim cells to
the largest least margin of the partition's paths between trees, each
pair's hold budget less its pin skew (specification, section Clock
trees), on the global route and again on the routed extraction in each
ECO round. The run builds both levels from a clean checkout of a957019
into an empty build folder (``build`` a link to a new, empty cache
folder), with ``HOME`` unset, on one machine of 15 cores::

    git clone /work/main repo; build -> empty folder
    env -u HOME make signoff      # 01:28:00, stopped at 06:22 in the top's sign-off (DRC) by the end of a session
    env -u HOME signoff run signoff/txbf_beam.toml -j 4 --release --out build/signoff_release_beam   # 04:19:35 to 04:44:42
    env -u HOME make signoff      # again on the same build and checkout, 06:41:47 to 07:39:27, exit status 2
    env -u HOME signoff run signoff/txbf.toml -j 6 --release --out build/signoff_release_top         # 07:31:35 to 08:10:05
    env -u HOME make handoff      # 07:43:08 to 08:00:20, exit status 0

The first ``make signoff`` built every stage of both levels from the
empty folder and signed off the partition; the end of the session stopped
it in the top's DRC check, with every check of the top that had finished
passing. The second ran on the same checkout and build: no stage's input
had changed, so make redid no flow stage, and it ran both sign-offs and
every report again in full. The partition's release bar ran between the
two, beside the top's flow. The figures below come from the second
``make signoff`` unless a line says otherwise.

Partition
---------

Partition flow from 01:28:00 to 03:13:49 (views written), eight threads;
a trial ECO of the top (runs/release_1_3_trim_trial.rst) and a CI run
shared the machine with it until 03:15, so it took 1 h 46 min against 45
minutes alone. Its ECO DEF and its three Liberty views are byte-identical
to the fourth try's, whose partition is release 1.2's. The ECO's detailed
route ended with 0 violations. Sign-off in the first ``make signoff``
(``signoff run signoff/txbf_beam.toml -j 6 --record``), notes left
out; the second ``make signoff`` gave the same verdict, checks and
figures::

    signoff 1.6d: txbf_beam (block, asap7); logs in /var/cache/rel14/build/signoff/txbf_beam
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  crossings    2 of 2 items passed, 90 s
    PASS  equiv        5 of 5 items passed, 144 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 284 s
    PASS  slack        30 of 30 items passed, 285 s
    PASS  corners      11 of 11 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 570 s
    PASS  constrained  19 of 19 items passed, 570 s
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  sdc          22 of 22 items passed, 570 s
    PASS  power        5 of 5 items passed, 620 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  rtl          5 of 5 items passed, 708 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  gatesim      20 of 20 items passed, 826 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  mutants      2 of 2 items passed, 976 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +29.9 ps at SS, hold +9.0 ps at FF (shift mode;
functional +10.4 ps), 13.781 mW at the workload, 36,219 cells
synthesized, as in release 1.2. The release bar (``signoff run
signoff/txbf_beam.toml -j 4 --release``, 04:19:35 to 04:44:42), notes
left out::

    signoff 1.6d: txbf_beam (block, asap7); logs in /var/cache/rel14/build/signoff_release_beam
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  crossings    2 of 2 items passed, 84 s
    PASS  placement    4 of 4 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  equiv        5 of 5 items passed, 427 s
    PASS  electrical   13 of 13 items passed, 514 s
    PASS  parasitics   3 of 3 items passed, 517 s
    PASS  slack        30 of 30 items passed, 517 s
    PASS  corners      11 of 11 items passed, 517 s
    PASS  power        5 of 5 items passed, 577 s
    PASS  grid         7 of 7 items passed, 620 s
    PASS  coverage     3 of 3 items passed, 689 s
    PASS  exceptions   3 of 3 items passed, 752 s
    PASS  constrained  19 of 19 items passed, 752 s
    PASS  clocks       16 of 16 items passed, 752 s
    PASS  sdc          22 of 22 items passed, 752 s
    PASS  routing      6 of 6 items passed, 832 s
    PASS  bench        15 of 15 items passed, 841 s
    PASS  rtl          5 of 5 items passed, 841 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  gatesim      20 of 20 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 1501 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top level
---------

Top flow from 03:13:50 (synthesis, once the partition's views existed) to
05:52 (the second ECO round's reports), eight threads. The stage logs
match the fourth try's up to the shift stage's trim (592, 0, 370 and 20
hold buffers in the tree's shift and functional repairs, the shift
stage and the detail stage; 13 far leaves cut in the detail stage, none
left for the ECO). The shift stage's trim on the global route
(route_shift.log)::

    shift pins before the trim: least margin -8.2 ps, plain spread 43.7 ps
    trim: core_clk BUFx4_ASAP7_75t_L, half_clk BUFx6f_ASAP7_75t_L, qtr_clk HB3xp67_ASAP7_75t_L; predicted least margin 0.7 ps, plain spread 16.4 ps
    shift pins after the trim: least margin 0.7 ps, plain spread 16.4 ps

and again on the routed extraction in each ECO round (eco1_shift.log,
eco_shift.log)::

    shift pins before the trim: least margin 0.3 ps, plain spread 10.5 ps
    trim: no sizing does better than the cells as they are
    shift pins before the trim: least margin 0.3 ps, plain spread 10.4 ps
    trim: no sizing does better than the cells as they are

The ECO's own extraction after the second round (reports/eco_*.rpt)::

    slow func: setup 63.0 ps, tns 0.0 ps, hold 28.6 ps
    slow shift: setup 4750.0 ps, tns 0.0 ps, hold 17.2 ps
    fast func: setup 289.1 ps, tns 0.0 ps, hold 7.1 ps
    fast shift: setup 5100.2 ps, tns 0.0 ps, hold 7.1 ps

and its detailed route ended with 0 violations.

Top sign-off
------------

From the second ``make signoff`` (``signoff run signoff/txbf.toml -j 12
--record``), notes left out; the figures line is cut at 220 characters::

    signoff 1.6d: txbf (block, asap7); logs in /var/cache/rel14/build/signoff/txbf
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 29 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   13 of 13 items passed, 85 s
    PASS  slack        39 of 39 items passed, 87 s
    PASS  crossings    6 of 6 items passed, 94 s
    PASS  corners      11 of 11 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  macros       11 of 11 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 338 s
    PASS  clocks       19 of 19 items passed, 340 s
    PASS  constrained  19 of 19 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 416 s
    PASS  sdc          22 of 22 items passed, 424 s
    PASS  routing      6 of 6 items passed, 424 s
    PASS  power        4 of 4 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 547 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  lvs          7 of 7 items passed, 717 s
    PASS  rtl          6 of 6 items passed, 886 s
    PASS  drc          3 of 3 items passed, 1670 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_subcarrier_cycles=4 bench_latency_qtr_cycles=137 bench_traffic_from_ns=6572 bench_traffic_to_ns=11156 synth_cells=15148 die_area_um2=70340 core_area_um2=69763 cell_area_um2=2931.6 wire_le
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report.json: setup at SS +63.0 ps (functional), hold at FF
+7.1 ps in both modes (functional +7.122 ps, shift +7.106 ps), shift-mode
hold at SS +17.2 ps, 87.325 mW at the workload with 82.195 mW in the
macros (the four partition copies at 13.78 mW each and the SRAMs), so the
top's own share is 5.13 mW; IR drop 0.51% on VDD and 1.55% on VSS
(limit 2%); clock slew at TT 59.999 ps at ``u_combine.out_data[62]``'s
clock pin, against the limit of 60 ps; 19,121 placed cells, 2,931.6 um2.

Reports
-------

The reports of the second ``make signoff`` (``runs/*.txt``, written by this
run), their verdict lines; the pin spread lines of u_beam1 to u_beam3 are
left out here, and all of them pass::

    PASS flat setup slack: worst +30.0 ps at func SS core_clk, u_beam0/lane[2].u_lane.sine_q[0]$_DFF_P_/QN to u_beam0/lane[2].u_lane.s_minus_c[15]$_DFF_P_/D, 0 failing endpoints (limit +0.0 ps)
    PASS flat hold slack: worst +0.6 ps at shift FF scan_clk, u_beam2/four.u_collect.pair[198]$_DFFE_PP_/QN to u_beam2/four.u_collect.out_data[198]$_SDFF_PN0_/D, 0 failing endpoints (limit +0.0 ps)
    PASS flat annotation and paths: every loaded net annotated, every clock timed for setup and hold
    PASS flat constraints: at most 0 unconstrained endpoints and no unclocked register
    PASS flat reading: no warning from the readers, the link or the constraints beyond those allowed (warning 1010)
    PASS crossing skew SS core_clk to half_clk: +41.6 ps, worst of 3453 pairs (limit 60.0 ps either way)
    PASS crossing skew SS half_clk to core_clk: -40.6 ps, worst of 380 pairs (limit 60.0 ps either way)
    PASS crossing skew SS core_clk to qtr_clk: +39.6 ps, worst of 286 pairs (limit 60.0 ps either way)
    PASS crossing skew SS qtr_clk to core_clk: -41.0 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to half_clk: -14.8 ps, worst of 3453 pairs (limit 60.0 ps either way)
    PASS crossing skew FF half_clk to core_clk: -10.2 ps, worst of 380 pairs (limit 60.0 ps either way)
    PASS crossing skew FF core_clk to qtr_clk: -27.3 ps, worst of 286 pairs (limit 60.0 ps either way)
    PASS crossing skew FF qtr_clk to core_clk: -9.9 ps, worst of 553 pairs (limit 60.0 ps either way)
    PASS core_clk SS skew: 21.4 ps (limit 100 ps)
    PASS core_clk SS insertion: 508.6 ps at most (limit 600 ps)
    PASS core_clk FF skew: 11.9 ps (limit 100 ps)
    PASS core_clk FF insertion: 302.5 ps at most (limit 600 ps)
    PASS half_clk SS skew: 60.4 ps (limit 100 ps)
    PASS half_clk SS insertion: 538.1 ps at most (limit 715 ps)
    PASS half_clk FF skew: 39.8 ps (limit 100 ps)
    PASS half_clk FF insertion: 309.6 ps at most (limit 715 ps)
    PASS qtr_clk SS skew: 73.4 ps (limit 100 ps)
    PASS qtr_clk SS insertion: 533.0 ps at most (limit 715 ps)
    PASS qtr_clk FF skew: 43.9 ps (limit 100 ps)
    PASS qtr_clk FF insertion: 304.6 ps at most (limit 715 ps)
    PASS reg_clk SS skew: 6.5 ps (limit 100 ps)
    PASS reg_clk FF skew: 7.0 ps (limit 100 ps)
    PASS txbf_beam SLVT share: 193 of 37680 cells, 0.51% (limit 28%)
    PASS txbf_beam utilization: 56.44% of the core placed (build/txbf_beam/5_place.odb, 34393 cells, 4428.9 um2; limit 58%), 60.14% routed (build/txbf_beam/9_eco.odb)
    PASS txbf SLVT share: 219 of 19121 cells, 1.15% (limit 28%)
    PASS flat SLVT share: 0.58% over 4 partition copies and the top (limit 28%)
    FAIL R5 txbf_beam: 360 clock nets, 5111.8 um of wire, 16.4 um off M4-M5 beyond the stubs and leaf pieces, longest clknet_5_21__leaf_core_clk 2.64 um on M3 at (123.53, 8.80); clknet_5_13__leaf_core_clk 2.31 um on M3 at (6
    FAIL R5 txbf: 476 clock nets, 8114.3 um of wire, 188.3 um off M5-M6-M7 beyond the stubs and leaf pieces, longest clknet_0_clk_reg 21.96 um on M4 at (78.89, 87.56); clknet_3_0_0_clk_qtr 13.90 um on M4 at (30.00, 93.47); c
    PASS R7: overflow 0 at the pin faces of 10 SRAMs, 0 in all (no marker file, and 3 final congestion tables in build/txbf/logs/route.log with no overflow)
    PASS pin spread u_beam0 func SS: 14.9 ps (limit 20 ps)
    PASS pin spread u_beam0 func FF: 16.9 ps (limit 20 ps)
    PASS pin spread u_beam0 shift SS: 10.4 ps (limit 20 ps)
    PASS pin spread u_beam0 shift FF: 3.1 ps (limit 20 ps)
    PASS hold buffers hold*: 1081 found
    PASS hold buffers clk_half_scan_delay_*: 6 found
    PASS hold buffers clk_qtr_scan_delay_*: 6 found
    PASS hold buffers clk_reg_scan_delay_*: 14 found
    PASS attribution: 1107 of 1107 hold buffers reach an endpoint
    xstate: PASS
    txbf_beam scan shift: PASS (8 chains, 710 cycles)
    txbf_beam_place scan shift: PASS (8 chains, 710 cycles)
    txbf scan shift: PASS (6 chains, 901 cycles)
    failed: layout-review

One report failed: R5 at both levels. The partition keeps release 1.2's
16.4 um of pin access. The top reads 188.3 um (release 1.2: 26.8 um), and
two nets between tree buffers account for 145.6 um of it:
clknet_3_0_0_clk_qtr with 79.9 um on M4 and clknet_0_clk_reg with 65.8 um
on M4, both in the channel between the table SRAMs and the first scatter
SRAM, beside the SRAM row. The cause is traced in
runs/top_r5_guides.rst: the global router's overflow iterations route
those two nets on M4, below their clock layers. The rest, 42.7 um, is
pin access as in release 1.2 (the core_clk port net's 8.9 um on M4 at
the pin face among it).

Flat timing passes in both modes: the worst hold, +0.6 ps at FF in shift
mode, is the path inside u_beam2 that read -4.6 and -4.1 ps in the third
and fourth tries, and the trim of a957019 read +0.3 ps on the ECO's
extraction.

Hold buffers by class (runs/hold_classes.txt against release 1.2's),
alone and shared:

===========================  ===============  ===============  ===============
Class                        Release 1.2      Fourth try       This run
===========================  ===============  ===============  ===============
top ports                    112 + 17         19 + 3           20 + 3
partition pins               0 + 2            0 + 1            0 + 1
SRAM pins                    931 + 590        313 + 135        313 + 135
clock muxes and dividers     24 + 0           26 + 0           26 + 0
register to register         2,969 + 609      642 + 139        609 + 139
in several classes           609              139              139
total                        4,645            1,139            1,107
top cells                    22,572           19,167           19,135
===========================  ===============  ===============  ===============

The worst hold of the paths through each class's buffers at FF is +8.2
ps (SRAM pins) to +69.1 ps (partition pins) in functional mode and +7.1
ps (register to register, clock muxes) to +53.0 ps in shift mode; no
buffer lies on a path below 0 ps.

================================================  ================  ================
Figure                                            Release 1.2       This run
================================================  ================  ================
top setup at SS, sign-off                         +9.8 ps           +63.0 ps
top hold at FF, sign-off (worst of both modes)    +10.3 ps          +7.1 ps
partition setup at SS / hold at FF                +29.9 / +9.0 ps   +29.9 / +9.0 ps
hold buffers at the top (hold classes report)     4,645 of 22,572   1,107 of 19,135
top cell area                                     3,182.8 um2       2,931.6 um2
chip power at the workload (top's own share)      87.39 (5.26) mW   87.33 (5.13) mW
crossing skew, worst pair                         -41.3 ps          +41.6 ps
skew at SS, worst clock                           72.8 ps           73.4 ps (qtr_clk)
top clock slew at TT                              49.2 ps           59.999 ps
top IR drop, VDD / VSS                            0.51 / 1.25%      0.51 / 1.55%
SLVT share, top                                   1.41%             1.15%
flat setup at SS                                  +9.8 ps           +30.0 ps
flat hold, worst                                  +6.6 ps           +0.6 ps
R5 clock wire below the clock layers, top         26.8 um           188.3 um (FAIL)
R5, partition                                     16.4 um           16.4 um (FAIL)
================================================  ================  ================

Release bars and hand-off
-------------------------

``signoff run --release`` at the partition ran between the two ``make
signoff`` runs (above). At the top it ran on the release build after the
second ``make signoff``, from 07:31:35 to 08:10:05, and its record
check compared 22 of the run's figures with runs/signoff.csv; the last
line::

    SIGNOFF PASS txbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, with no ``TOP_BEAM_VIEWS`` on the command line, ran
beside it from 07:43:08 to 08:00:20, exit status 0. It read every view
back, and the manifest sets each read-back's worst slacks with the
stand-alone SDC views beside sign-off's (ps)::

    level      corner   mode        setup   sign-off       hold   sign-off
    txbf_beam  slow     func       29.938     29.938     31.402     31.402
    txbf_beam  slow     shift    5225.288   5225.288     31.402     31.402
    txbf_beam  typical  func      113.923    113.924     18.720     18.720
    txbf_beam  typical  shift    5373.153   5373.153     18.720     18.720
    txbf_beam  fast     func      154.890    154.890     10.376     10.376
    txbf_beam  fast     shift    5434.687   5434.687      9.044      9.044
    txbf       slow     func       63.015     63.015     28.565     28.565
    txbf       slow     shift    4750.007   4750.006     17.188     17.187
    txbf       typical  func      239.400    239.400     14.228     14.228
    txbf       typical  shift    4975.588   4975.589     13.906     13.906
    txbf       fast     func      289.091    289.090      7.122      7.122
    txbf       fast     shift    5100.177   5100.177      7.106      7.106

Every read-back equals sign-off within 0.001 ps. The worst hold from a
data input at the top (read-back reports)::

    SS func  81.767 ps at div_sync     SS shift 17.188 ps at scan_in[1]
    TT func  56.212 ps at div_sync     TT shift 13.906 ps at scan_in[1]
    FF func  40.422 ps at div_sync     FF shift  8.818 ps at scan_in[1]

The functional figures are 38 to 59 ps above the fourth try's (+22.5,
+16.8 and +9.8 ps at div_sync), on a tree that differs from it only in
the scan-clock trim cells; the difference was not traced.

Release 1.3 is therefore signed off by the command at both levels, with
every own report but R5 passing, and is not a signed-off design: R5
stays open at both levels, on pin access in the partition and on two
trunk nets and pin access at the top.
