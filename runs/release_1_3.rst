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
    env -u HOME make signoff      # from 01:28:00; still in the top's sign-off when this record was written
    env -u HOME signoff run signoff/txbf_beam.toml -j 4 --release --out build/signoff_release_beam

The partition's release bar ran once its sign-off had finished, beside
the top's flow.

Partition
---------

Partition flow from 01:28:00 to 03:13:49 (views written), eight threads;
a trial ECO of the top (runs/release_1_3_trim_trial.rst) and a CI run
shared the machine with it until 03:15, so it took 1 h 46 min against 45
minutes alone. Its ECO DEF and its three Liberty views are byte-identical
to the fourth try's, whose partition is release 1.2's. The ECO's detailed
route ended with 0 violations. Sign-off (``signoff run
signoff/txbf_beam.toml -j 6 --record``), notes left out::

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

and its detailed route ended with 0 violations. The top's sign-off
(``signoff run signoff/txbf.toml -j 12 --record``) had passed each of its
checks that had finished, lvs, rtl, ir and mutants among them, with DRC
still running, when this record was written. The project's reports, the
top's release bar and ``make handoff`` had not run. The run is not yet
release 1.3.
