# Plywood-TXBF

Plywood-TXBF is the transmit beamformer of one carrier and sixteen antenna
elements of an FR3 radio unit. It takes four beams of frequency-domain
subcarriers, multiplies each beam by a per-element phasor that is linear in
element and subcarrier index (a spatial DFT column and a true-time-delay
ramp in one product), sums the beams per element, and hands sixteen element
streams to the IFFT in grid order. It is built in ASAP7 at a 1.125 GHz core
clock: four identical beam partitions (`txbf_beam`) under a top level
(`txbf`) with ten SRAMs.

![top level after routing](runs/top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.3 is commit a957019. Its release run, `make signoff` from a
clean checkout into an empty build folder (record
[runs/release_1_3.rst](runs/release_1_3.rst); runs/signoff.csv is the
table that run wrote), gave SIGNOFF PASS at txbf_beam (27 checks) and at
txbf (29 checks), and `signoff run --release` on that build passes at
both levels (28 and 30 checks). The run's first `make
signoff` was stopped in the top's DRC check by the end of a session; the
second, on the same checkout and build, redid no flow stage, since no
input had changed, and ran both sign-offs and every report in full.
Every one of the project's own reports passes but one: flat timing in
both modes (hold now +0.6 ps at worst, in shift mode at FF), the
crossing skew, skew and insertion, the partitions' pin spread, SLVT
share and utilization, R7, the hold-buffer attribution, the port
arrivals, the four-state run and the scan shift simulation. The layout
review's R5 fails at both levels: the partition keeps release 1.2's 16.4
um of pin access, and the top reads 188.3 um (release 1.2: 26.8 um), of
which 145.6 um are two nets between tree buffers on M4, which the global
router's overflow iterations put below their clock layers
(runs/top_r5_guides.rst), and 42.7 um pin access. `make signoff`
therefore ended with status 2, and release 1.3, like the releases before it, is signed
off by the command at both levels but is not yet a signed-off design.
R5 stays open in [signoff/pending](signoff/pending) with its causes and
every attempt. `make handoff` on the release build built every view of
both levels and read each one back, with slacks equal to sign-off's
within 0.001 ps.

Release 1.3 changes the top alone; the partition's DEF and views are
byte-identical to release 1.2's. Against release 1.2, the top's setup
margin at SS rose from +9.8 to +63.0 ps, its hold buffers fell from 4,645
to 1,107 (5.8% of its 19,135 cells), and chip power at the workload from
87.39 to 87.33 mW (the top's own share 5.26 to 5.13 mW); hold at FF is
+7.1 ps in both modes (release 1.2: +10.3 ps). What changed and why is in
the release 1.3 section below.

The commit that holds this README differs from the release 1.3 commit in
documents and runs/ and in the top's detail stage, which now moves the
guides of trunk nets that the global router leaves below the clock
layers onto them before detailed routing (runs/top_r5_guides.rst). That
change has not been through a release run. In run top 21, the top redone
with it from the detail stage on a copy of the release build, R5 at the
top fell to 35.3 um of pin access, but sign-off failed on the clock slew
at TT (60.068 ps against 60 at the leaf that read 59.999 ps in the
release run), so the next release needs slew margin on the clock leaves
as well.
Every figure below is the release 1.3 run's unless another run is named.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, partition | 0.8889 ns | setup +29.9 ps, extracted, 5% OCV, 3% uncertainty | release 1.3 run, sign-off of txbf_beam (as partition run 21) |
| Hold at FF, partition | 0 ps, 10 ps uncertainty and 30 ps between its clocks | functional +10.4 ps, shift mode +9.0 ps | release 1.3 run, sign-off of txbf_beam |
| Top level, setup at SS | 0.8889 ns | +63.0 ps (release 1.2: +9.8 ps, on the domain reset into the egress) | release 1.3 run, sign-off of txbf |
| Top level, hold | 0 ps | +7.1 ps at FF in both modes; shift mode +17.2 ps at SS | release 1.3 run, sign-off of txbf |
| Top level, clock slew | 60 ps at TT | 59.999 ps at most over 3,106 clock pins (`u_combine.out_data[62]`; release 1.2: 49.2 ps) | release 1.3 run, sign-off of txbf |
| Top level, IR drop | 2% per rail at the top | 0.51% VDD, 1.55% VSS (drop map runs/top_drop_vdd.png) | release 1.3 run, sign-off of txbf |
| Partition pin spread | 20 ps at SS and FF, both modes | 5.6 to 16.9 ps functional, 3.1 to 10.4 ps shift | runs/pin_spread.txt, release 1.3 run |
| Flat timing, top and partitions | no negative slack | setup +30.0 ps at SS; hold +0.6 ps at FF in shift mode, the worst of both modes | runs/flat_timing.txt, release 1.3 run |
| Crossing skew across the hierarchy | 60 ps | every pair within: worst +41.6 ps at SS (core_clk to half_clk) | runs/crossing_skew.txt, release 1.3 run |
| Skew and insertion from the top's pins | 100 ps, 600/715 ps | every clock passes at SS and FF: skew 73.4 ps at most (qtr_clk, SS), insertion 508.6 ps core_clk and 538.1 ps divided at most | runs/clock_budget.txt, release 1.3 run |
| Hold buffers at the top | at most 2,300 | 1,107 of 19,135 cells (release 1.2: 4,645 of 22,572): 313 for SRAM pins alone, 609 register to register alone, 135 shared by both, 20 top ports, 0 partition pins, 26 shift-mode chain cells | runs/hold_classes.txt, release 1.3 run |
| Router violations, DRC, LVS | none | router 0, drc and lvs pass at both levels | release 1.3 run, sign-off of both levels |
| Clock wire below the clock layers (R5) | none beyond 1 um stubs and 15 um leaf pieces | partition 16.4 um (release 1.2: 16.4), top 188.3 um (26.8): 145.6 um on two trunk nets, 42.7 um pin access | runs/layout_review.txt, release 1.3 run |
| Chip power at the workload | below release 1.2's 87.4 mW | 87.33 mW, the top's own share 5.13 mW (release 1.2: 87.39 and 5.26 mW), the four partitions at 13.8 mW each among it; an estimate, since the SRAM model is typical only | release 1.3 run, sign-off of txbf |
| Top's own size | about 13,000 cells (ceiling 26,000) | 15,148 synthesized, 19,121 routed | release 1.3 run, sign-off of txbf and runs/slvt_util.txt |
| Throughput | 16/L core cycles per subcarrier per beam | 4.0 at L = 4 | bench `+test=workload` |
| Latency | 144 qtr_clk cycles at L = 4 | 137 | bench `+test=workload` |
| Partition size | about 25,000 cells (ceiling 50,000) | 36,219 synthesized, 37,680 routed (specification, section Size, gives the cells by unit and why) | release 1.3 run, sign-off of txbf_beam |
| Partition utilization | 58% of the core, placed | 56.44% placed, 60.14% routed | runs/slvt_util.txt, release 1.3 run |
| Die outlines | 8,678.1 and 70,340.1 um2 | 129.60 x 66.96 um (8,678.0 um2), 304.344 x 231.12 um (70,340.0 um2) | goals of both sign-off runs, release 1.3 run |
| SLVT share | at most 28% | partition 0.51%, top 1.15%, 0.58% over the whole chip | runs/slvt_util.txt, release 1.3 run |
| Power and IR drop, partition | 1% drop in the partition | 13.8 mW at the workload, drop 0.16% | release 1.3 run, sign-off of txbf_beam |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | release 1.3 run, sign-off of txbf |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | release 1.3 run, sign-off of txbf |
| Sign-off | SIGNOFF PASS at both levels | txbf_beam: SIGNOFF PASS, 27 checks; txbf: SIGNOFF PASS, 29 checks | release 1.3 run, runs/signoff.csv |

## Closed and open

Closed: the specification, the review table, the reference model and
generated cases, the RTL of both levels at full size, the self-checking
bench (twelve runs, all passing on the RTL and on the netlists, and six at
three lanes), constraints for both modes at both levels, the flows of both
levels from RTL to GDS with an ECO stage each, the integration notes
([doc/integration.rst](doc/integration.rst)) and `make handoff`, which
builds and reads back the views of both levels, with SDC views that stand
alone.

Closed in release 1.3: the top's setup margin at SS (+63.0 ps, was +9.8
ps on the domain reset into the egress), by a registered copy of the
domain reset for the egress and no reset on its 512 data registers
(specification, section RTL freeze); the top's hold buffers (1,107, was
4,645), by the kit's HB delay cells in the hold repairs, functional
repairs timed with scan_en at 0 as sign-off times them, and repair
margins derived from the constraints (specification, section Hold
repair); chip power at the workload (87.33 mW, was 87.39 mW); and flat
shift-mode hold at FF, which read -4.6 and -4.1 ps in two tries of this
release and passes at +0.6 ps, by trimming the three scan-clock mux
inputs to the partition's hold budgets between its clock trees
(specification, section Clock trees).

Closed in release 1.2: the crossing skew (-41.3 ps at worst, was -60.7 ps
at SS), by aiming the top's core_clk registers 20 ps ahead of the tree
stage's insertion target (specification, section Clock trees); trunk nets
on the signal layers, by holding the clock cells through each legalization
and routing globally once more after the last incremental route; and the
top's long leaf pieces, by smaller leaf clusters, dummy loads beside their
buffers and the ECO's far-leaf cut at the rule's 15 um. The partition's ECO
now routes again on its guides if its detailed route stops with DRT-1231.

Closed in release 1.1: flat shift-mode hold at FF (+4.7 ps, was -5.1 ps),
by padding the scan hops from core_clk into qtr_clk in the partition's
route stage, since the pin-skew budget leaves out the derate on the top's
unshared clock path (specification, section Clock trees); the partition's
reset fanout, which now starts at a register (+307.5 ps at SS, was +1.7
ps); the partition's core_clk pin net, which stays on M4 and M5; hand-off
constraints without the sign-off tool's SDC helper; a scan-mode capture
run that fails for a fault in any clock mux; and reg_clk stopping, now
specified and tested.

Closed in earlier rounds: sign-off of both levels (the top is built on the
partition's signed-off abstract); the partition's pin-skew budget of 30 ps
between its clocks; the top's IR drop (the rows beside the partitions'
edges are cut), setup (one insertion target and an ECO by sizing),
shift-mode hold at the ports, and clock slew (no register left on a net
that drives tree buffers, and the ECO splits far leaves); the SRAM clocks,
now on copies of their leaf drivers; the top ECO, in two rounds; the
partition's utilization (judged on the placed area, as the outline is
derived); and the three-lane bench failure (a one-line RTL change that
leaves the four-lane netlist identical).

Open, each with its figure and cause in [signoff/pending](signoff/pending):
R5 at both levels. The partition has 16.4 um of its clock wire below the
clock layers, as in release 1.2, all of it in pieces of 2.64 um or less
where the detailed router reaches a pin from beside it. The top has 188.3
um (release 1.2: 26.8 um): 145.6 um on two nets between tree buffers,
clknet_3_0_0_clk_qtr and clknet_0_clk_reg, which the global router's
overflow iterations route on M4 beside the SRAM row, and 42.7 um of pin
access (runs/top_r5_guides.rst).

The outlines are those of the RTL freeze: 129.60 x 66.96 um (8,678.0 um2)
for the partition and 304.344 x 231.12 um (70,340.0 um2) for the top, both
within the locked goals.

Known weaknesses, each listed until a test or a fix removes it:

- Four mutants survive the bench. The held swap field of the register
  block differs only if csr_addr, csr_we or csr_wdata change while csr_req
  is 1, which the interface manual forbids. The read capture of a
  second-beat scatter SRAM, with its output inverted, flips once between
  capture and the egress's sample and so reads correctly. The second reset
  register of partition u_beam1 stuck at 1 cannot be seen at the top's
  ports: only u_beam0's valid and first flags leave the partitions, and the
  top's reset sequence holds the partitions' inputs idle for 8 qtr_clk
  cycles or more before the release, so their valid chains are empty by
  then. Bit 1 of the reset release counter is equivalent, since only bit 5
  is read and it rises in the same cycle.
- The scan-mode capture run assumes four lanes and is not among the
  three-lane runs. Its egress timing is a simulated figure that the
  interface manual states for one stimulus only.
- The hand-off SDC views depend on the text that OpenSTA's `write_sdc`
  gives and on its path tags; a change in either stops the hand-off with
  an error. The top's generated clocks are named by auto-named mux pins,
  so the views fit only the routed netlist they came with, and no timer
  other than OpenSTA has read them.
- The three-lane build passes the bench but is not taken through the flow.
- The clock nets keep the minimum width with double spacing, because the
  kit forbids the planned double width on M4 and M5.
- Timing-driven global placement of the top aborts inside the resizer, so
  the top is placed without it and repaired after (a tool fault, recorded
  in runs/top_place.rst). `insert_buffer` after global route stops with a
  floating-point exception in the legalizer unless the detailed placer has
  run in the session, so the top's route stages run it first.
- The two divider registers of the top are outside the scan chains. They
  are clocked at the root of the tree, several hundred ps ahead of any
  chain neighbour. The crossing-skew and clock-budget reports leave them
  out by name and say so.
- The partition's shift constraints put one clock on its three pins and
  cannot state the pin-skew budget. Its scan hops from core_clk into
  qtr_clk are padded for the derate that the budget leaves out, and flat
  timing checks the rest. The thinnest flat hold, +0.6 ps at FF in shift
  mode, is a path inside partition copy u_beam2 from core_clk into
  half_clk registers; the partition's own shift-mode hold is +9.0 ps.
- An incremental global route after a legalization reroutes hundreds to
  thousands of nets and can put a net between tree buffers on the signal
  layers even with every clock cell held, so both levels route globally
  once more after it. The full route itself puts some trunk nets below
  their clock layers, in the iterations that remove its overflow
  (runs/top_r5_guides.rst): `clknet_3_5__leaf_clk_half` in the release
  1.2 run (33.1 um of guides below M5, which the ECO's route happened to
  take back), and clknet_3_0_0_clk_qtr and clknet_0_clk_reg in the release
  1.3 run (145.6 um of wire on M4).
- The partition's ECO routes again on its guides, with every signal wire
  destroyed, if its detailed route stops with DRT-1231. No run has taken
  that path yet, so it is untested.
- The top ECO's far-leaf cut at 15 um added 14 leaf buffers in the release
  1.2 run, and the first round's hold fell to +5.9 ps in shift mode at FF
  before the second round repaired it; its setup at SS read -21.1 ps on the
  domain reset into the egress until the second round's sizing.
- The flows' own reports with both corners loaded mix the corners' latency
  of the divided clocks, so the top's final report is not used; sign-off
  and flat timing read one corner a session.
- The partition's ECO no longer repairs slew, since repair_design there
  buffered nets whose extracted slew was far inside the limit, for a reason
  not found. Slew is judged on the ECO's extracted report and at sign-off.
- The egress's reset copy needs about 50 ps of hold padding at FF, since
  the top's core_clk registers are clocked ahead of the qtr_clk registers
  there, and a delay cell stands at its output.
- The HB delay cells that the hold repairs now use are barred by the
  platform with every xp67 cell; DRC and LVS of the release 1.3 run passed
  with them.
- The top's clock slew at TT is 59.999 ps in release 1.3, at the clock
  pin of `u_combine.out_data[62]`, against the limit of 60 ps (release
  1.2: 49.2 ps). It passes by 0.001 ps, so a small change to the top's
  tree or placement can fail it.
- Hold at FF at the top is +7.1 ps in both modes in release 1.3 (release
  1.2: +10.3 ps), above the target of +5 ps; the repairs' margins are
  now derived from the constraints rather than stacked on them.
- `insert_buffer` stops with EST-0104 on global-route parasitics, so the
  top's shift stage estimates from the placement before each insertion.
- The pin trim by sizing costs a timing update of the whole top for each
  size tried, about 12 minutes a copy after the tree.
- The shift-mode trim of the three scan-clock mux inputs has one cell a
  mux, common to the four copies, so it cannot remove the copies' own
  differences (up to 5.7 ps in one pair of pins' skew at FF in the fourth
  try of release 1.3), and flat shift-mode hold passes by 0.6 ps in the
  release 1.3 run. Its hold budgets for the partition's paths between
  trees are fixed numbers in the flow, taken from the fourth try's flat
  timing; a change to the partition or to the top's clock branches needs
  them taken again.
- Cutting the far leaves in the detail stage, ahead of its full global
  route, left R5 at the top unchanged in its cause: the global route there
  itself keeps clknet_3_0_0_clk_qtr's east-west runs on M4 (118 um of
  guides in the fourth try), in the iterations that remove its overflow.
- The release 1.3 run's first `make signoff` was stopped in the top's
  sign-off by the end of a session, and the second ran on the same build;
  no flow stage ran twice, but the run is two invocations, not one.
- The port-arrival report and sign-off's port-skew check disagree on the
  core_clk port registers at SS in release 1.3 (36.1 ps and 23.2 ps from
  the mean), since they measure from different means; which mean
  sign-off takes for core_clk was not traced.
- The top's worst hold from a data input in functional mode reads +81.8
  ps at SS in release 1.3 against +22.5 ps in its fourth try, at the same
  port (`div_sync`); the difference was not traced.
- The SRAM model is typical only, so every figure on a path through an
  SRAM, and the chip's power and IR drop, are estimates.

## Release 1.3

Release 1.3 is commit a957019. It keeps the goals of release 1.2 and the
partition unchanged (its DEF and views are byte-identical to release
1.2's), and changes the top as follows, each for the reason given
(records runs/top_15_hold.rst, runs/release_1_3_try.rst,
runs/release_1_3_try4.rst, runs/release_1_3_trim_trial.rst and
runs/release_1_3.rst):

- The egress takes the domain reset from a core_clk register of its own
  (`egress_rst_n` in `txbf_clkrst`), and its 512 data registers take no
  reset, with `egr_data` gated by `egr_valid` at the port, which the
  interface manual and the bench both allow (specification, section RTL
  freeze). Release 1.2's worst setup path at SS was the domain reset into
  about 650 synchronous resets of the egress, at +9.8 ps, and the ECO's
  first round read -21.1 ps there. The reset copy now drives 63 resets;
  the top's setup margin at SS is +63.0 ps.
- The hold repairs may use the kit's HB delay cells, which the platform
  bars with every xp67 cell; a hold fix otherwise took strings of BUFx2
  (1,947 cells in release 1.2's shift stage, against 873 HB4xp67 for the
  same endpoints). The functional repairs time with scan_en at 0, as
  sign-off does, and the repairs' margins (5, 10, 5 and 7 ps, was 15, 10,
  15 and 10) follow from the constraints (specification, section Hold
  repair). The hold buffers fell from 4,645 to 1,107.
- The three scan-clock mux inputs get one trim cell each, sized to the
  largest least margin of the partition's paths between its clock trees
  in shift mode: each pair of pins' hold budget (`make tree-budgets`)
  less its skew, at SS and FF, over the four copies, on the global route
  and again on the routed extraction in each ECO round (specification,
  section Clock trees). The third and fourth tries of this release, with
  a plainer balance, left u_beam2's core_clk pin ahead of its divided
  pins and missed flat shift-mode hold at FF by 4.6 and 4.1 ps; the
  release run reads +0.6 ps.
- The far leaves are cut in the detail stage, ahead of its hold repair
  and last full global route, so that each leaf copy is routed with its
  trunk net; the ECO's cut stays for any leaf left.
- The hand-off read-back gives the worst hold from a data input and its
  port, for the integration notes' input hold table, and `make
  tree-budgets` writes the shift-mode hold budgets that the trim holds.

The cost: hold at FF at the top is +7.1 ps (release 1.2: +10.3 ps), the
top's clock slew at TT is 59.999 ps against the limit of 60 ps (49.2 ps),
and R5 at the top rose from 26.8 to 188.3 um, on two trunk nets that the
global router's overflow iterations put on M4 (runs/top_r5_guides.rst).

To rebuild release 1.3, check out a957019 with `build/` empty (or a link to
an empty folder) and run `make signoff`, then `make handoff`. In the
release run the first `make signoff` took 4 hours 54 minutes to the point
where the end of a session stopped it, beside other runs: the partition
flow 1 hour 46 minutes (45 minutes alone), the top flow 2 hours 38
minutes, and the top's sign-off had reached DRC. The second, on the same
build, took 58 minutes: both sign-offs and the reports. The partition's
release bar took 25 minutes and the top's 39 (beside the second `make
signoff`'s reports); `make handoff` took 17 minutes.

## Release 1.2

Release 1.2 is commit dfcca29. It keeps the goals of release 1.1 and
changes it as follows, each for the reason given (records
runs/clock_layers.rst and runs/release_1_2.rst):

- The top's tree stage aims its own core_clk registers 20 ps ahead of the
  insertion target (specification, section Clock trees). In release 1.1
  the domain reset came 60.7 ps after an egress register at SS, past the
  crossing-skew limit of 60 ps, because the large divided trees arrive well
  before the tree stage's estimate once routed and the short core_clk tree
  does not. The crossing skew now reads -41.3 ps at worst.
- Every clock cell that no repair resized is held in place through each
  legalization ahead of an incremental global route, at both levels, and
  the partition's route stage and the top's detail stage then route
  globally once more. Incremental routes put nets between tree buffers on
  the signal layers (17.5 um in the partition and 54.8 um at the top in
  release 1.1).
- The top's tree builder keeps leaf clusters within 15 um (was 25), leaves
  that span more than 30 um are split (was 60), the tree builder's dummy
  loads stand beside their buffers, and the ECO cuts every leaf with a
  register more than 15 um from its buffer (was 35), the leaf allowance of
  the layer rule, in up to three passes. Leaf nets ran straight on M2 for
  up to 25 um in release 1.1.
- The partition's ECO routes again on its guides with every signal wire
  destroyed if its detailed route stops with DRT-1231, which had stopped a
  first try of release 1.1 (not exercised yet).

R5 fell from 47.6 to 16.4 um in the partition and from 188.5 to 26.8 um at
the top, and what is left is pin access. The cost is at the top: hold
buffers 4,645 (3,978) and setup at SS +9.8 ps (+12.6).

To rebuild release 1.2, check out dfcca29 with `build/` empty (or a link to
an empty folder) and run `make signoff`, then `make handoff`. In the
release run `make signoff` took 2 hours 11 minutes on this machine of 15
cores (04:22:47 to 06:33:37): the partition flow 45 minutes, the top flow
67 minutes, the top's sign-off 13 minutes and the reports 6. The release
bars and `make handoff` ran side by side afterwards, 20 and 13 minutes.

## Release 1.1

Release 1.1 is commit 16fb02f. Its `make signoff` gave SIGNOFF PASS at both
levels and ended with status 2, on R5, the crossing skew (-60.7 ps at SS)
and a fault of the pin spread report (record runs/release_1_1.rst). It
changes release 1.0 as follows, each for
the reason given:

- The partition registers `rst_n` at its boundary and once more ahead of
  its units (specification, sections Clocks, resets and modes and RTL
  freeze). Release 1.0's worst setup path at SS was the pin's fanout into
  the output registers' synchronous reset, at +1.7 ps, and ECOs near it
  lost up to 25 ps. That fanout now starts at a register and has +307.5
  ps (partition run 19); the latency from a reset's release to the first
  accepted transfer is unchanged, as the bench's reset runs show.
- The partition's route stage pads the scan hops from core_clk into
  qtr_clk registers to 40 ps of hold at FF (run 18), which the pin-skew
  budget does not cover once flat timing derates the top's unshared clock
  path (specification, section Clock trees).
- The partition's route stage holds the tree buffers on its clock pin
  nets through its legalization, so the core_clk pin net stays on M4 and
  M5 (layout review R5; it ran 57 um on M2 before).
- The hand-off's SDC views stand alone: one per level, corner and mode,
  written by `write_sdc` on the sign-off netlist and SPEF with the port
  delays resolved to numbers, read back without the sign-off tool's SDC
  helper, and compared in the manifest with the sign-off run's worst setup
  and hold (integration notes, section Constraints).
- The bench has a capture run in scan mode that fails for an inverted or
  unselected scan clock in any of the four clock muxes, and stops reg_clk
  for 400 qtr_clk cycles during traffic. The interface manual now states
  when reg_clk may stop and what capture cycles do.
- `make handoff` names the routed partition's views itself.

To rebuild release 1.1, check out 16fb02f with `build/` empty (or a link to
an empty folder) and run `make signoff`, then `make handoff`. In the
release run `make signoff` took 1 hour 56 minutes on this machine of 15
cores (23:33:42 to 01:29:59): the partition flow 41 minutes, the top flow
58 minutes, the top's sign-off 13 minutes and the reports 5. The release
bars took 17 minutes and `make handoff` 10.
A first try from commit b86c2ab, which also routed globally once more at
the end of the partition's route stage and of the top's detail stage and
built the top's tree with smaller leaf clusters, stopped in the partition's
ECO (DRT-1231, runs/txbf_beam_11_reset.rst); commit 16fb02f takes those
changes out again, and the release run started from an empty folder on it.

## Release 1.0

Release 1.0 is commit c59cdc4. Its `make signoff` from a clean checkout gave
SIGNOFF PASS at both levels and ended with status 2, because flat
shift-mode hold at FF (-5.1 ps) and R5 failed, so it was signed off by the
command at both levels but was not a signed-off design. It holds the RTL of both levels, the bench,
reference model and cases, the constraints of both modes, the flows of
both levels from RTL to GDS with their ECO stages, the sign-off
configurations, the reports across the hierarchy, and `make handoff`, which
builds for chip integration, from the databases that sign-off reads, the
GDS, LEF, Liberty at SS, TT and FF, sign-off netlist, SPEF at each corner
and SDC of each mode of txbf_beam and of txbf, reads each one back in the
tool that consumes it, and writes a manifest (build/handoff/manifest.txt).
None of the built views is committed. The integration notes are
[doc/integration.rst](doc/integration.rst), and the crossing-skew report of
the release run, a hand-off item, is
[runs/crossing_skew.txt](runs/crossing_skew.txt).

To rebuild the release, check out c59cdc4 with `build/` empty (or a link to
an empty folder) and run `make signoff`, then `make handoff
TOP_BEAM_VIEWS=build/txbf_beam/views`. At that commit a plain `make
handoff` takes the early partition views and begins to build the top
again; commit 6b9d363 makes `make handoff` name the routed views itself.
In the release run (record runs/release_1_0.rst) `make signoff` took 2
hours 48 minutes on this machine of 15 cores, beside other runs: the
partition flow about an hour, the top flow 1 hour 23 minutes, the top's
sign-off 16 minutes and the reports 7 minutes. The hand-off took 7 minutes.

## Building

The project needs OpenROAD-flow-scripts (`FLOW_HOME`, default
/opt/orfs/flow) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, and the `signoff`
command, which is the project's sign-off tool. `build/` holds every
result and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make bench` | `signoff` on the bench: lock, design, bench, coverage and mutants at the top, lock, design and bench at the partition |
| `make xstate` | the four-state power-up run in Icarus Verilog |
| `make scan-shift` | the scan shift simulation of the placed partition and top |
| `make beam` | partition: synthesis, floorplan, grid, scan, placement, check |
| `make beam-final beam-views` | partition: clock tree, routing, fill, GDS, then the ECO and, from its database, LEF and Liberty per corner |
| `make beam-eco` | partition: setup (sizing only) and hold ECO on the routed database, which sign-off, the views and the top read |
| `make top` | top: partition views, synthesis, floorplan, grid, scan, placement, check |
| `make top-final TOP_BEAM_VIEWS=build/txbf_beam/views` | top on the routed partition's views: clock tree, routing, fill, GDS |
| `make top-eco` | top: far-leaf split, then setup (sizing) and hold ECO in both modes in two rounds on the routed database, which sign-off reads |
| `make handoff` | views of both levels for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC per corner and mode with the port delays as numbers), each read back, with a manifest that sets each read-back's worst slacks beside sign-off's |
| `make bench-lanes3` | six bench runs on a copy of the RTL with three lanes |
| `make unit-size` | cells by unit in the synthesized netlists of both levels |
| `make reports` | flat timing, crossing skew, skew and insertion across the hierarchy, SLVT share and utilization, layout review, and at the top the partitions' pin spread, the hold buffers by class and the drop map |
| `make tree-budgets` | after `make signoff` and `make pin-spread`: the hold budgets of each partition copy's paths between its clock trees in shift mode, which the top's scan-clock trim holds (flow/txbf/shift_trim.tcl); not a check |
| `make signoff` | both levels from a clean checkout to GDS and through their ECOs, `signoff` at both levels, the reports, the four-state run and the scan shift simulation |
| `make early` | `signoff run --early` on both placed levels |
| `make ci` | what continuous integration runs |

The test command is `bash .ci/run`, which calls `make ci`. On this machine
of 15 cores it took 17.4 minutes on a clean clone of commit 76b4048 (the
release 1.3 record, whose flow is that of release 1.3), beside a top
flow run, and 10 minutes alone on commit dff75e9 (release 1.2's flow).

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, wrappers and the SRAM model |
| tb/, tests/cases/ | the top-level bench and its generated cases |
| model/ | the bit-exact reference model and the case generator |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the project's Tcl stages by level, and the reports across the hierarchy (flow/reports) |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run tables, records and layout pictures |
| doc/ | plan, interface manual, design review |
