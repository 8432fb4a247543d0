Release 1.4: make signoff from a clean checkout, commits ed8929f to 01633d8
===========================================================================

Release 1.4 holds the top's changes since release 1.3 (clock muxes from
kit cells under fixed names, an own leaf buffer for every SRAM clock
pin, trunk guides lifted onto the clock layers, a common scan clock
buffer at the root) and three mends of the top's RTL, with their tests.
The partition's RTL and flow are those of release 1.3. The run built
both levels into an empty build folder (``build`` a link to a new, empty
cache folder) of a clean checkout, on one machine of 15 cores. The
checkout moved forward during the run, as the table shows, and each
step ran on the commit named beside it::

    git clone /work/main repo; build -> empty folder                     # at ed8929f
    make beam-final beam-eco beam-views     # ed8929f, 04:03 to 04:49: the partition to its views
    make signoff                            # db3a526, 04:50 to 06:03: top flow stopped in its first ECO round
    signoff run signoff/txbf_beam.toml -j 6 --record   # f4d8e3d, 05:05 to 05:15
    make signoff                            # c0b2be9 to a35a2b5, four starts stopped in the ECO's route step
    make signoff                            # cfedf1c, 07:58 to 08:51, exit status 2 (crossings at txbf, R5)
    make handoff                            # cfedf1c, 08:35 to 08:44, exit status 0
    signoff run signoff/txbf.toml -j 12 --record   # 01633d8, 09:41 to 09:55

No commit after ed8929f changes an input of the partition's stages, so
each later ``make signoff`` redid none of them, and none after db3a526
changes an input of the top's stages ahead of its ECO. The ECO stages
ran again at each start, since each change was to the ECO script. The
figures below come from the last ``make signoff`` unless a line says
otherwise.

RTL mends and their tests
-------------------------

Commit 35116c3 mends three faults of the top's RTL (specification,
section RTL freeze):

* The register block drives the command request as its register ANDed
  with its own reset, which asserts at once through its synchronizer, so
  a request register still in its power-up state reaches no synchronizer
  before reg_clk has run. The crossing gets an entry of its own with the
  reset synchronizer as its gate.
* The reset sequencer keeps the request of the last 16 core cycles in a
  history register and is busy while any bit is 1. The power-up bits are
  shifted out ahead of the request, so every pulse parks the dividers and
  holds the domains in reset for at least 48 core cycles (51 in the
  four-state pulse runs). The dividers restart at the 15th core_clk edge
  after ``core_rst_n`` rises and the domains leave reset at the 53rd to
  56th, for pulses of 1, 5, 12 and 40 ns with ``div_sync`` at each of its
  four phases and absent, in a stand-alone simulation of the clock and
  reset unit that is not part of the repository.
* The scatter buffer's write-phase assertions, and the three-lane SRAM
  wrapper's held-write assertion, are disabled in scan mode.

Each new test ran on the RTL of ed8929f and of 35116c3:

==============================================  =========================================  =====================
Run                                             ed8929f                                    35116c3
==============================================  =========================================  =====================
four-state rtl:power, rtl:pulse, gates:power    pass                                       pass
four-state rtl:regidle                          FAIL: STATUS 0x81                          pass: STATUS 0x80
four-state rtl:history, 8 start states          FAIL in all 8: domain reset 41 cycles,     pass: 53 cycles
                                                qtr_clk rose without half_clk in 4
four-state gates:pulse, gates:regidle           FAIL: domain reset unknown                 pass: 51 cycles
bench scan, 4 capture passes with ``div_sync``  FAIL: lower_write_phase at 12,992 ns       pass
from before the reset release
==============================================  =========================================  =====================

The rtl:pulse run passed on the old RTL because Icarus takes the else
branch of an ``if`` whose condition is unknown and so cleared the old
thermometer. With the clock and reset unit as generic gates the same
pulse left the domain reset unknown. The four new capture passes took
all 256 beats and saw 128, 0, 128 and 128 egress beats for enable
delays of 0 to 3 edges, which the interface manual leaves unspecified.
On 35116c3 the bench's other eleven runs, the three-lane bench (six
runs), coverage and mutants passed (``signoff run signoff/txbf.toml
--only lock,design,bench,coverage,mutants``: 28 of 30 and 19 of 20
mutants caught).

The longer power-up park then showed a fault of the bench. From all
ones, as in sign-off's gate-level runs, the dividers stay parked for the
first ten core cycles, and the port's reset synchronizer, whose reset
was held at 0 from time 0 and so gave the simulator no falling edge,
waited for a qtr_clk edge with ``egr_valid`` at its power-up 1. The
partition's sign-off in the first ``make signoff`` failed gatesim (0 of
20 runs, "egress block with no block expected" at 4 ns). Commit f4d8e3d
lets both resets fall in the nonblocking region of time 0. Every run then
passed from all ones, from zeros and from a random start in Verilator,
and the partition's sign-off passed on f4d8e3d and again in the last
``make signoff``.

Partition
---------

Partition flow from 04:03 to 04:49 (views written), eight threads. Its
ECO's detailed route ended with 0 violations. Its sign-off figures equal
release 1.3's (runs/signoff.csv) but for the workload power, 13.7805
against 13.7812 mW, since the bench's reset sequence is longer. Sign-off
in the last ``make signoff`` (``signoff run signoff/txbf_beam.toml -j 6
--record``), notes left out::

    signoff 1.6d: txbf_beam (block, asap7); logs in /var/cache/rel15/build/signoff/txbf_beam
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 13 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  lvs          7 of 7 items passed, 89 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  slack        30 of 30 items passed, 103 s
    PASS  corners      11 of 11 items passed, 103 s
    PASS  equiv        5 of 5 items passed, 131 s
    PASS  crossings    2 of 2 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 220 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  sdc          22 of 22 items passed, 220 s
    PASS  routing      6 of 6 items passed, 268 s
    PASS  bench        15 of 15 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  rtl          5 of 5 items passed, 338 s
    PASS  power        5 of 5 items passed, 498 s
    PASS  gatesim      20 of 20 items passed, 546 s
    PASS  drc          3 of 3 items passed, 564 s
    PASS  ir           2 of 2 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top flow and ECO
----------------

Top flow from 04:50 (synthesis) to 05:34 (the detail stage's route, 0
violations in five iterations). The shift stage's trim on the global
route (route_shift.log)::

    shift pins before the trim: least margin -4.7 ps, plain spread 11.6 ps
    trim: core_clk HB2xp67_ASAP7_75t_L, half_clk BUFx3_ASAP7_75t_L, qtr_clk BUFx6f_ASAP7_75t_L; predicted least margin 3.2 ps, plain spread 16.3 ps

The first ECO round's detailed route stopped 3.5 minutes in with
DRT-1231 on ``u_egress.egr_data[15]$_SDFF_PN0_/SE``, a cell that no ECO
step had moved, resized or placed beside, with every wire of its nets
kept. Four retries in the same session were tried, each on a new start
of the ECO:

=====================================================  ==========================================
Retry in the session that stopped                      Result
=====================================================  ==========================================
every non-clock signal wire destroyed, ECO's guides    320 violations, iterations 4 to 12
every signal wire destroyed, no iteration limit        320 violations, ended after iteration 12
full global route, guides lifted, detailed route       320 violations, clock nets routed as signals
the cell's five nets destroyed                         320 violations
=====================================================  ==========================================

The same first-round database, routed in a session of its own outside
the build, met no stop and reached 0 violations in four iterations; so
did a session of its own with the cell's nets destroyed ahead of the
route. The violations all lie in the channels of hold cells beside the
SRAMs' pin faces (180 HB4xp67 between scatter SRAMs 6 and 3 among them).
Commit cfedf1c therefore runs a stopped route step again in a new
session, with the named cell's nets destroyed ahead of the route. In the
last ``make signoff`` the first round stopped once on the same pin and
its second session routed to 0 violations; the second round met no stop
and routed to 0 violations. Why the pin loses its access points, and why
only in some sessions, was not traced.

The ECO's own extraction after the second round (reports/eco_*.rpt)::

    slow func: setup 67.2 ps, tns 0.0 ps, hold 26.4 ps
    slow shift: setup 4675.6 ps, tns 0.0 ps, hold 22.7 ps
    fast func: setup 312.5 ps, tns 0.0 ps, hold 7.1 ps
    fast shift: setup 5055.3 ps, tns 0.0 ps, hold 7.1 ps

Top sign-off
------------

The top's sign-off in the last ``make signoff`` failed crossings alone,
on one unlisted crossing: the register block's synchronised reset, which
commit 35116c3 ANDs into the command request ahead of its synchronizer
(``u_clkrst.u_reg_rst_sync.sync_rst_n`` to
``u_tables.u_request_sync.first_stage``). Commit 01633d8 lists it as a
reset crossing, and the top's sign-off then ran again on the same build
(``signoff run signoff/txbf.toml -j 12 --record``), notes left out::

    signoff 1.6d: txbf (block, asap7); logs in /var/cache/rel15/build/signoff/txbf
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 55 s
    PASS  electrical   13 of 13 items passed, 56 s
    PASS  crossings    8 of 8 items passed, 57 s
    PASS  slack        39 of 39 items passed, 57 s
    PASS  corners      11 of 11 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  bench        17 of 17 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  macros       11 of 11 items passed, 109 s
    PASS  clocks       19 of 19 items passed, 198 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 247 s
    PASS  exceptions   3 of 3 items passed, 247 s
    PASS  power        4 of 4 items passed, 248 s
    PASS  sdc          22 of 22 items passed, 250 s
    PASS  routing      6 of 6 items passed, 277 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 376 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  rtl          6 of 6 items passed, 500 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report.json: setup at SS +67.2 ps, hold at FF +7.1 ps in
both modes, shift-mode hold at SS +22.7 ps, 87.28 mW at the workload
with 82.20 mW in the macros (the top's own share 5.08 mW), IR drop 1.34%
(limit 2%), clock slew at TT 22.4 ps (limit 60 ps), port skew 33.4 ps,
19,200 placed cells, 2,932.1 um2, 15,188 cells synthesized.

Reports
-------

The reports of the last ``make signoff`` (``runs/*.txt``, written by
this run). All pass but R5 at both levels:

======================================  ================================================
Report                                  Result
======================================  ================================================
flat setup at SS                        +30.0 ps (u_beam0, lane 2)
flat hold, both modes                   +6.6 ps at FF, functional (u_beam1 into the
                                        input unit); release 1.3: +0.6 ps
crossing skew                           worst -47.0 ps at SS (qtr_clk to core_clk)
skew at SS, worst clock                 74.5 ps (qtr_clk); insertion within limits
pin spread                              17.5 ps at most (u_beam0, shift, SS)
hold buffers at the top                 1,266 of 19,214 cells, 50 + 1 at top ports,
                                        241 + 88 at SRAM pins, 860 + 89 register to
                                        register, 26 clock muxes
port arrivals                           within 33.4 ps of each clock's mean (scan_clk)
clock leaves at TT                      slowest 25.5 ps (SRAM leaves)
SLVT share                              0.51% partition, 1.04% top, 0.57% chip
R7                                      0 overflow at the 10 SRAM pin faces
R5, partition                           16.4 um below M4, pin access (FAIL, pending)
R5, top                                 38.5 um below M5, no net between tree buffers
                                        among it (FAIL, pending)
four-state runs, scan shift             pass (14 runs; 8 + 8 + 6 chains)
======================================  ================================================

Flat timing passes in both modes, so the pending row flat_timing is
closed. Hold buffers rose from 1,107 in release 1.3 to 1,266, 50 of them
at top ports against 20; the classes are in runs/hold_classes.txt and the
rise was not traced.

Hand-off
--------

``make handoff``, with no ``TOP_BEAM_VIEWS`` on the command line, built
and read back every view of both levels, with no unmatched object in any
SDC view. Every read-back equals sign-off within 0.001 ps
(build/handoff/manifest.txt)::

    level      corner   mode        setup   sign-off       hold   sign-off
    txbf_beam  slow     func       29.938     29.938     31.402     31.402
    txbf_beam  fast     shift    5434.687   5434.687      9.044      9.044
    txbf       slow     func       67.198     67.198     26.441     26.441
    txbf       slow     shift    4675.631   4675.631     22.741     22.740
    txbf       typical  func      278.799    278.799     13.454     13.454
    txbf       fast     func      312.531    312.531      7.111      7.111
    txbf       fast     shift    5055.255   5055.255      7.111      7.111

The worst hold from a data input at the top (read-back reports)::

    SS func  42.515 ps at div_sync     SS shift 22.741 ps at ing_data[3]
    TT func  30.803 ps at div_sync     TT shift 15.965 ps at ing_data[3]
    FF func  23.693 ps at div_sync     FF shift  7.540 ps at csr_wdata[18]

The hand-off ran before the crossing entry of 01633d8, which changes no
view.

What was not run
----------------

``signoff run --release`` was not run at either level for this release.
The crossing entry of 01633d8 came after the last ``make signoff``, so
the top's sign-off with it is a separate run on that build. The flow
stages ran on the commits named above, not all on one commit, though no
later commit changes an input of a stage that was not run again. The
reset-sequence measurements come from a simulation outside the
repository.
