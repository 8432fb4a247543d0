Plywood-TXBF releases
=====================

A release of Plywood-TXBF is a commit that has been through a release run,
``make signoff`` from a clean checkout into an empty build folder, followed
by ``make handoff``. The releases are listed newest first. Each is given
with what it closed, what it changed against the release before it and
why, and how it is rebuilt.

Release 1.4 (commits ed8929f to 01633d8)
----------------------------------------

Release 1.4 changes the top alone; the partition's RTL and flow are
release 1.3's, and its sign-off figures equal that release's but for the
workload power. The record is runs/release_1_4.rst, with runs/top_22_clocks.rst
and runs/top_23_scan_root.rst for the first changes below.

* The clock mux wrapper is built from two kit cells under fixed names, and
  half_clk and qtr_clk are created on ``u_clkrst.u_half_mux.u_mux/Y`` and
  ``u_clkrst.u_qtr_mux.u_mux/Y``, so the hand-off SDC no longer fits only
  its own netlist.
* Every SRAM clock pin gets a leaf buffer of its own, which took the top's
  clock slew at TT from 59.999 to 22.4 ps.
* The detail stage lifts trunk guides onto the clock layers, and R5 at the
  top fell from 188.3 to 38.5 um, pin access alone.
* A buffer beside the clock muxes drives their four scan inputs, and flat
  hold passes by 6.6 ps (release 1.3: 0.6 ps).
* Three RTL mends: the register block's command request is held at 0 by
  the block's reset until reg_clk has run; the reset sequencer keeps a
  16-cycle history of the request, so every pulse parks the dividers, with
  the restart at the 15th core_clk edge after ``core_rst_n`` rises and the
  release at the 53rd to 56th; the scatter write-phase assertions hold in
  functional mode alone. Each has a test that failed on ed8929f.
* The bench lets both resets fall at time 0 in the nonblocking region, so
  gate-level runs from all ones pass with the longer power-up park.
* A top ECO route step that stops with DRT-1231 runs again in a new
  session with the named cell's nets destroyed.

Release run: SIGNOFF PASS at txbf_beam (27 checks) and at txbf (29
checks, after the crossing entry of 01633d8, on the same build), every
own report passing but R5 at both levels, and ``make handoff`` read-backs
equal to sign-off within 0.001 ps. ``signoff run --release`` was not run.
To rebuild: check out 01633d8, link ``build`` to an empty folder, and run
``make signoff`` and ``make handoff``.

Release 1.3 (commit a957019)
----------------------------

Release 1.3 is commit a957019. It keeps the goals of release 1.2 and the
partition unchanged (its DEF and views are byte-identical to release
1.2's), and changes the top alone. The records are runs/top_15_hold.rst,
runs/release_1_3_try.rst, runs/release_1_3_try4.rst,
runs/release_1_3_trim_trial.rst and runs/release_1_3.rst.

Release run
~~~~~~~~~~~

The release run, ``make signoff`` from a clean checkout into an empty build
folder (record runs/release_1_3.rst, and runs/signoff.csv is the table that
run wrote), gave SIGNOFF PASS at txbf_beam (27 checks) and at txbf (29
checks), and ``signoff run --release`` on that build passes at both levels
(28 and 30 checks). The run's first ``make signoff`` was stopped in the
top's DRC check by the end of a session. The second, on the same checkout
and build, redid no flow stage, since no input had changed, and ran both
sign-offs and every report in full.

Every one of the project's own reports passes but one: flat timing in both
modes (hold now +0.6 ps at worst, in shift mode at FF), the crossing skew,
skew and insertion, the partitions' pin spread, SLVT share and
utilization, R7, the hold-buffer attribution, the port arrivals, the
four-state run and the scan shift simulation. The layout review's R5 fails
at both levels. The partition keeps release 1.2's 16.4 um of pin access,
and the top reads 188.3 um (release 1.2: 26.8 um), of which 145.6 um are
two nets between tree buffers on M4, which the global router's overflow
iterations put below their clock layers (runs/top_r5_guides.rst), and
42.7 um pin access. ``make signoff`` therefore ended with status 2, and
release 1.3, like the releases before it, is signed off by the command at
both levels but is not yet a signed-off design. R5 stays open in
``signoff/pending`` with its causes and every attempt. ``make handoff`` on
the release build built every view of both levels and read each one back,
with slacks equal to sign-off's within 0.001 ps.

Against release 1.2, the top's setup margin at SS rose from +9.8 to
+63.0 ps, its hold buffers fell from 4,645 to 1,107 (5.8% of its 19,135
cells), and chip power at the workload from 87.39 to 87.33 mW (the top's
own share 5.26 to 5.13 mW). Hold at FF is +7.1 ps in both modes (release
1.2: +10.3 ps). What changed and why is given under Changes below.

The outlines are those of the RTL freeze, 129.60 x 66.96 um (8,678.0 um2)
for the partition and 304.344 x 231.12 um (70,340.0 um2) for the top, both
within the locked goals.

Closed
~~~~~~

These were closed in release 1.3:

* the top's setup margin at SS (+63.0 ps, was +9.8 ps on the domain reset
  into the egress), by a registered copy of the domain reset for the
  egress and no reset on its 512 data registers (specification, section
  RTL freeze),
* the top's hold buffers (1,107, was 4,645), by the kit's HB delay cells in
  the hold repairs, functional repairs timed with scan_en at 0 as sign-off
  times them, and repair margins derived from the constraints
  (specification, section Hold repair),
* chip power at the workload (87.33 mW, was 87.39 mW),
* flat shift-mode hold at FF, which read -4.6 and -4.1 ps in two tries of
  this release and passes at +0.6 ps, by trimming the three scan-clock mux
  inputs to the partition's hold budgets between its clock trees
  (specification, section Clock trees).

Open
~~~~

R5 is open at both levels, with its figure and cause in
``signoff/pending``. The partition has 16.4 um of its clock wire below the
clock layers, as in release 1.2, all of it in pieces of 2.64 um or less
where the detailed router reaches a pin from beside it. The top has
188.3 um (release 1.2: 26.8 um). Of these, 145.6 um lie on two nets
between tree buffers, clknet_3_0_0_clk_qtr and clknet_0_clk_reg, which the
global router's overflow iterations route on M4 beside the SRAM row, and
42.7 um are pin access (runs/top_r5_guides.rst).

Changes
~~~~~~~

Release 1.3 changes the top as follows, each for the reason given.

* The egress takes the domain reset from a core_clk register of its own
  (``egress_rst_n`` in ``txbf_clkrst``), and its 512 data registers take no
  reset, with ``egr_data`` gated by ``egr_valid`` at the port, which the
  interface manual and the bench both allow (specification, section RTL
  freeze). Release 1.2's worst setup path at SS was the domain reset into
  about 650 synchronous resets of the egress, at +9.8 ps, and the ECO's
  first round read -21.1 ps there. The reset copy now drives 63 resets.
  The top's setup margin at SS is +63.0 ps.
* The hold repairs may use the kit's HB delay cells, which the platform
  bars with every xp67 cell. A hold fix otherwise took strings of BUFx2
  (1,947 cells in release 1.2's shift stage, against 873 HB4xp67 for the
  same endpoints). The functional repairs time with scan_en at 0, as
  sign-off does, and the repairs' margins (5, 10, 5 and 7 ps, was 15, 10,
  15 and 10) follow from the constraints (specification, section Hold
  repair). The hold buffers fell from 4,645 to 1,107.
* The three scan-clock mux inputs get one trim cell each, sized to the
  largest least margin of the partition's paths between its clock trees in
  shift mode. That margin is each pair of pins' hold budget (``make
  tree-budgets``) less its skew, at SS and FF, over the four copies, on the
  global route and again on the routed extraction in each ECO round
  (specification, section Clock trees). The third and fourth tries of this
  release, with a plainer balance, left u_beam2's core_clk pin ahead of its
  divided pins and missed flat shift-mode hold at FF by 4.6 and 4.1 ps. The
  release run reads +0.6 ps.
* The far leaves are cut in the detail stage, ahead of its hold repair and
  last full global route, so that each leaf copy is routed with its trunk
  net. The ECO's cut stays for any leaf left.
* The hand-off read-back gives the worst hold from a data input and its
  port, for the integration notes' input hold table, and ``make
  tree-budgets`` writes the shift-mode hold budgets that the trim holds.

The cost is as follows. Hold at FF at the top is +7.1 ps (release 1.2:
+10.3 ps), the top's clock slew at TT is 59.999 ps against the limit of
60 ps (49.2 ps), and R5 at the top rose from 26.8 to 188.3 um, on two trunk
nets that the global router's overflow iterations put on M4
(runs/top_r5_guides.rst).

Rebuilding
~~~~~~~~~~

To rebuild release 1.3, check out a957019 with ``build/`` empty (or a link
to an empty folder) and run ``make signoff``, then ``make handoff``. In the
release run the first ``make signoff`` took 4 hours 54 minutes to the point
where the end of a session stopped it, beside other runs. The partition
flow took 1 hour 46 minutes (45 minutes alone), the top flow 2 hours 38
minutes, and the top's sign-off had reached DRC. The second, on the same
build, took 58 minutes for both sign-offs and the reports. The partition's
release bar took 25 minutes and the top's 39 (beside the second ``make
signoff``'s reports), and ``make handoff`` took 17 minutes.

Release 1.2 (commit dfcca29)
----------------------------

Release 1.2 is commit dfcca29. It keeps the goals of release 1.1. The
records are runs/clock_layers.rst and runs/release_1_2.rst.

Closed
~~~~~~

These were closed in release 1.2:

* the crossing skew (-41.3 ps at worst, was -60.7 ps at SS), by aiming the
  top's core_clk registers 20 ps ahead of the tree stage's insertion target
  (specification, section Clock trees),
* trunk nets on the signal layers, by holding the clock cells through each
  legalization and routing globally once more after the last incremental
  route,
* the top's long leaf pieces, by smaller leaf clusters, dummy loads beside
  their buffers and the ECO's far-leaf cut at the rule's 15 um.

The partition's ECO now routes again on its guides if its detailed route
stops with DRT-1231.

Changes
~~~~~~~

Release 1.2 changes release 1.1 as follows, each for the reason given.

* The top's tree stage aims its own core_clk registers 20 ps ahead of the
  insertion target (specification, section Clock trees). In release 1.1
  the domain reset came 60.7 ps after an egress register at SS, past the
  crossing-skew limit of 60 ps, because the large divided trees arrive well
  before the tree stage's estimate once routed and the short core_clk tree
  does not. The crossing skew now reads -41.3 ps at worst.
* Every clock cell that no repair resized is held in place through each
  legalization ahead of an incremental global route, at both levels, and
  the partition's route stage and the top's detail stage then route
  globally once more. Incremental routes put nets between tree buffers on
  the signal layers (17.5 um in the partition and 54.8 um at the top in
  release 1.1).
* The top's tree builder keeps leaf clusters within 15 um (was 25), leaves
  that span more than 30 um are split (was 60), the tree builder's dummy
  loads stand beside their buffers, and the ECO cuts every leaf with a
  register more than 15 um from its buffer (was 35), the leaf allowance of
  the layer rule, in up to three passes. Leaf nets ran straight on M2 for
  up to 25 um in release 1.1.
* The partition's ECO routes again on its guides with every signal wire
  destroyed if its detailed route stops with DRT-1231, which had stopped a
  first try of release 1.1 (not exercised yet).

R5 fell from 47.6 to 16.4 um in the partition and from 188.5 to 26.8 um at
the top, and what is left is pin access. The cost is at the top, with hold
buffers 4,645 (3,978) and setup at SS +9.8 ps (+12.6).

Rebuilding
~~~~~~~~~~

To rebuild release 1.2, check out dfcca29 with ``build/`` empty (or a link
to an empty folder) and run ``make signoff``, then ``make handoff``. In the
release run ``make signoff`` took 2 hours 11 minutes on this machine of 15
cores (04:22:47 to 06:33:37). The partition flow took 45 minutes, the top
flow 67 minutes, the top's sign-off 13 minutes and the reports 6. The
release bars and ``make handoff`` ran side by side afterwards, 20 and 13
minutes.

Release 1.1 (commit 16fb02f)
----------------------------

Release 1.1 is commit 16fb02f. Its ``make signoff`` gave SIGNOFF PASS at
both levels and ended with status 2, on R5, the crossing skew (-60.7 ps at
SS) and a fault of the pin spread report (record runs/release_1_1.rst).

Closed
~~~~~~

These were closed in release 1.1:

* flat shift-mode hold at FF (+4.7 ps, was -5.1 ps), by padding the scan
  hops from core_clk into qtr_clk in the partition's route stage, since the
  pin-skew budget leaves out the derate on the top's unshared clock path
  (specification, section Clock trees),
* the partition's reset fanout, which now starts at a register (+307.5 ps
  at SS, was +1.7 ps),
* the partition's core_clk pin net, which stays on M4 and M5,
* hand-off constraints without the sign-off tool's SDC helper,
* a scan-mode capture run that fails for a fault in any clock mux,
* reg_clk stopping, now specified and tested.

Changes
~~~~~~~

Release 1.1 changes release 1.0 as follows, each for the reason given.

* The partition registers ``rst_n`` at its boundary and once more ahead of
  its units (specification, sections Clocks, resets and modes and RTL
  freeze). Release 1.0's worst setup path at SS was the pin's fanout into
  the output registers' synchronous reset, at +1.7 ps, and ECOs near it
  lost up to 25 ps. That fanout now starts at a register and has +307.5 ps
  (partition run 19). The latency from a reset's release to the first
  accepted transfer is unchanged, as the bench's reset runs show.
* The partition's route stage pads the scan hops from core_clk into
  qtr_clk registers to 40 ps of hold at FF (run 18), which the pin-skew
  budget does not cover once flat timing derates the top's unshared clock
  path (specification, section Clock trees).
* The partition's route stage holds the tree buffers on its clock pin nets
  through its legalization, so the core_clk pin net stays on M4 and M5
  (layout review R5). It ran 57 um on M2 before.
* The hand-off's SDC views stand alone. There is one per level, corner and
  mode, written by ``write_sdc`` on the sign-off netlist and SPEF with the
  port delays resolved to numbers, read back without the sign-off tool's
  SDC helper, and compared in the manifest with the sign-off run's worst
  setup and hold (integration notes, section Constraints).
* The bench has a capture run in scan mode that fails for an inverted or
  unselected scan clock in any of the four clock muxes, and stops reg_clk
  for 400 qtr_clk cycles during traffic. The interface manual now states
  when reg_clk may stop and what capture cycles do.
* ``make handoff`` names the routed partition's views itself.

Rebuilding
~~~~~~~~~~

To rebuild release 1.1, check out 16fb02f with ``build/`` empty (or a link
to an empty folder) and run ``make signoff``, then ``make handoff``. In the
release run ``make signoff`` took 1 hour 56 minutes on this machine of 15
cores (23:33:42 to 01:29:59). The partition flow took 41 minutes, the top
flow 58 minutes, the top's sign-off 13 minutes and the reports 5. The
release bars took 17 minutes and ``make handoff`` 10.

A first try from commit b86c2ab, which also routed globally once more at
the end of the partition's route stage and of the top's detail stage and
built the top's tree with smaller leaf clusters, stopped in the partition's
ECO (DRT-1231, runs/txbf_beam_11_reset.rst). Commit 16fb02f takes those
changes out again, and the release run started from an empty folder on it.

Release 1.0 (commit c59cdc4)
----------------------------

Release 1.0 is commit c59cdc4. Its ``make signoff`` from a clean checkout
gave SIGNOFF PASS at both levels and ended with status 2, because flat
shift-mode hold at FF (-5.1 ps) and R5 failed, so it was signed off by the
command at both levels but was not a signed-off design.

It holds the RTL of both levels, the bench, reference model and cases, the
constraints of both modes, the flows of both levels from RTL to GDS with
their ECO stages, the sign-off configurations, the reports across the
hierarchy, and ``make handoff``. That target builds for chip integration,
from the databases that sign-off reads, the GDS, LEF, Liberty at SS, TT and
FF, sign-off netlist, SPEF at each corner and SDC of each mode of txbf_beam
and of txbf, reads each one back in the tool that consumes it, and writes a
manifest (build/handoff/manifest.txt). None of the built views is
committed. The hand-off is described in the integration notes, and the
crossing-skew report of the release run, a hand-off item, is
``runs/crossing_skew.txt``.

Closed
~~~~~~

These were closed in the rounds up to release 1.0:

* sign-off of both levels (the top is built on the partition's signed-off
  abstract),
* the partition's pin-skew budget of 30 ps between its clocks,
* the top's IR drop (the rows beside the partitions' edges are cut), setup
  (one insertion target and an ECO by sizing), shift-mode hold at the
  ports, and clock slew (no register left on a net that drives tree
  buffers, and the ECO splits far leaves),
* the SRAM clocks, now on copies of their leaf drivers,
* the top ECO, in two rounds,
* the partition's utilization (judged on the placed area, as the outline
  is derived),
* the three-lane bench failure (a one-line RTL change that leaves the
  four-lane netlist identical).

Rebuilding
~~~~~~~~~~

To rebuild the release, check out c59cdc4 with ``build/`` empty (or a link
to an empty folder) and run ``make signoff``, then ``make handoff
TOP_BEAM_VIEWS=build/txbf_beam/views``. At that commit a plain ``make
handoff`` takes the early partition views and begins to build the top
again. Commit 6b9d363 makes ``make handoff`` name the routed views itself.
In the release run (record runs/release_1_0.rst) ``make signoff`` took 2
hours 48 minutes on this machine of 15 cores, beside other runs. The
partition flow took about an hour, the top flow 1 hour 23 minutes, the
top's sign-off 16 minutes and the reports 7 minutes. The hand-off took 7
minutes.
