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

Release 1.0 is commit c59cdc4, signed off at both levels. One `make
signoff` from a clean checkout, with an empty build folder, gave SIGNOFF
PASS at txbf_beam (27 checks) and at txbf (29 checks); of its own reports
only the two open items below failed, so the command ended with status 2.
`make handoff`, with the routed partition's views named on its command
line (section Release 1.0), then built the views of both levels and read
each one back (record
[runs/release_1_0.rst](runs/release_1_0.rst); runs/signoff.csv is the table
that run wrote). The release run rebuilt partition run 12 and top run 9
step for step, with the same ECO steps and the same sign-off figures, so
every figure below is the release run's and equals those runs'. Of the
project's own reports on the release run, crossing skew, skew and insertion
from the top's pins, pin spread, SLVT share and utilization, the four-state
run and the scan shift pass. Three items stay open in
[signoff/pending](signoff/pending): flat shift-mode hold at FF misses by
5.1 ps on 16 scan hops inside the partitions, R5 misses at both levels, and
the top's hold buffer count is written down by class. `signoff run
--release` on the release build passes at both levels (28 and 30 checks).
The RTL differs from the frozen commit 3e05854 by the three-lane change listed in the specification, section RTL freeze.
The commit that holds this README differs from the release commit in
documents and runs/, in `make handoff`, which now names the routed
partition's views itself, and in one flow change that is not in release
1.0: the partition's route stage pads the scan hops from core_clk into qtr_clk
(partition run 18, [runs/txbf_beam_10_hops.rst](runs/txbf_beam_10_hops.rst)),
which passes the partition's sign-off and, with the release's top, brings
flat shift-mode hold at FF from -5.1 to +4.4 ps. At this commit `make
signoff` builds run 18's partition and a top on its views. Built so in
run 18's folder, the top (run top 10, [runs/top_10.rst](runs/top_10.rst))
passes sign-off (setup +33.5 ps, hold +10.0 ps) and flat timing in both
modes (shift-mode hold at FF +3.1 ps); no run from a clean checkout of this
commit has been made, so the release's figures stand in the table.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, partition | 0.8889 ns | setup +1.7 ps, extracted, 5% OCV, 3% uncertainty | release run, sign-off of txbf_beam (as run 12) |
| Hold at FF, partition | 0 ps, 10 ps uncertainty and 30 ps between its clocks | +11.7 ps | release run, sign-off of txbf_beam (as run 12) |
| Top level, setup at SS | 0.8889 ns | +26.0 ps, the domain reset into the egress | release run, sign-off of txbf (as run 9) |
| Top level, hold | 0 ps | functional +10.2 ps at FF; shift mode +27.2 ps at SS and +5.7 ps at FF | release run, sign-off of txbf (as run 9) |
| Top level, clock slew | 60 ps at TT | 55.8 ps at most over 3,105 clock pins (93.3 ps on 7 pins in run top 8) | release run, sign-off of txbf (as run 9) |
| Top level, IR drop | 2% per rail at the top | 0.51% VDD, 1.31% VSS; run top 6 read 4.35% and 2.26% before the rows beside the partitions were cut (drop maps runs/top_6_drop_vdd.png and runs/top_drop_vdd.png) | release run, sign-off of txbf (as run 9) |
| Partition pin spread | 20 ps at SS and FF, both modes | 5.7 to 12.8 ps functional, 3.1 to 13.5 ps shift | runs/pin_spread.txt, release run (as run top 9) |
| Flat timing, top and partitions | no negative slack | setup +21.8 ps at SS; functional hold +10.1 ps at FF; shift-mode hold +7.3 ps at SS and -5.1 ps at FF on 16 endpoints inside the partitions | runs/flat_timing.txt, release run (as run top 9) |
| Crossing skew across the hierarchy | 60 ps | 5,060 pairs, all within: worst -49.8 ps (core_clk to qtr_clk) at SS, -34.8 ps at FF | runs/crossing_skew.txt, release run (as run top 9) |
| Skew and insertion from the top's pins | 100 ps, 600/715 ps | every clock passes at SS and FF: skew 69.1 ps at most (qtr_clk, SS), insertion 517.9 ps core_clk and 534.5 ps divided at most | runs/clock_budget.txt, release run (as run top 9) |
| Hold buffers at the top | none set | 3,964 of 21,844 cells (4,903 in run top 8): 778 for SRAM pins alone, 2,410 register to register alone, 631 shared by both, 110 ports, 0 partition pins, 24 shift-mode chain cells | runs/hold_classes.txt, release run (as run top 9) |
| Router violations, DRC, LVS | none | router 0, drc and lvs pass at both levels | release run, sign-off of both levels (as runs top 9 and 12) |
| Chip power at the workload | none set | 87.5 mW, 82.4 mW of it in the macros (the four partitions at 13.8 mW each and the ten SRAMs); an estimate, since the SRAM model is typical only | release run, sign-off of txbf (as run 9) |
| Top's own size | about 13,000 cells (ceiling 26,000) | 14,856 synthesized, 21,844 routed | release run, sign-off of txbf (as run 9) |
| Throughput | 16/L core cycles per subcarrier per beam | 4.0 at L = 4 | bench `+test=workload` |
| Latency | 144 qtr_clk cycles at L = 4 | 137 | bench `+test=workload` |
| Partition size | about 25,000 cells (ceiling 50,000) | 36,327 synthesized, 37,767 routed (specification, section Size, gives the cells by unit and why) | release run, sign-off of txbf_beam (as run 12) |
| Partition utilization | 58% of the core, placed | 56.72% placed, 60.28% routed | runs/slvt_util.txt, release run |
| Die outlines | 8,678.1 and 70,340.1 um2 | 129.60 x 66.96 um (8,678.0 um2), 304.344 x 231.12 um (70,340.0 um2) | goals of both sign-off runs, release run |
| SLVT share | at most 28% | partition 0.74%, top 1.54%, 0.84% over the whole chip | runs/slvt_util.txt, release run (as run top 9) |
| Power and IR drop, partition | 1% drop in the partition | 13.8 mW at the workload, drop 0.16% | release run, sign-off of txbf_beam (as run 12) |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `make bench` |
| Sign-off | SIGNOFF PASS at both levels | txbf_beam: SIGNOFF PASS, 27 checks; txbf: SIGNOFF PASS, 29 checks | release run (as runs 12 and top 9), runs/signoff.csv |

## Closed and open

Closed: the specification, the review table, the reference model and
generated cases, the RTL of both levels at full size, the self-checking
bench (ten runs, all passing on the RTL, and six at three lanes), constraints
for both modes at both levels, the flows of both levels from RTL to GDS with
an ECO stage each, the integration notes ([doc/integration.rst](doc/integration.rst))
and `make handoff`, which builds and reads back the views of both levels.

Closed in the release run: sign-off of both levels from a clean checkout
(`make signoff`, commit c59cdc4) and the hand-off views built from it; the
run found that the top's stages did not create their reports folder in a
clean build, fixed in that commit.

Closed in the rounds of closure: sign-off of both levels (the top was
rebuilt on the partition's signed-off abstract, which ended the LEF
difference and the 8 LVS shorts); the partition's pin-skew budget of 30 ps
between its clocks; the top's IR drop (the rows beside the partitions'
edges are cut), setup (one insertion target and an ECO by sizing),
shift-mode hold at the ports, and clock slew (no register left on a net
that drives tree buffers, and the ECO splits leaves with a register more
than 35 um from its buffer); the SRAM clocks, now on copies of their leaf
drivers, which brought half_clk skew from 122.3 to 58.8 ps; crossing skew
across the hierarchy, the pin spread of every copy and flat functional
hold; the top ECO, in two rounds, the second on the first round's
extraction; the partition's utilization (judged on the placed area, as the
outline is derived); and the three-lane bench failure (a one-line RTL
change that leaves the four-lane netlist identical).

Open, each with its figure and cause in [signoff/pending](signoff/pending):
flat shift-mode hold at FF, -5.1 ps on 16 scan hops between a partition's
core_clk and qtr_clk trees, which the pin-skew budget does not cover once
flat timing derates the top's unshared clock path (three partition runs
with a 50 ps budget failed, runs/txbf_beam_9_budget50.rst; partition run
18 pads those hops in its route stage and closes it with the release's top,
but is not in the release); R5 at both
levels (222.3 um of the top's clock wire and 72.8 um of the partition's
below the clock layers; the partition's core_clk pin net, 57.1 um of its
share, leaves the clock layers in the route stage's incremental global
route, see below); and the hold buffer count at the top, 3,964 by
class against 4,903 in run top 8.

The outlines are those of the RTL freeze: 129.60 x 66.96 um (8,678.0 um2)
for the partition and 304.344 x 231.12 um (70,340.0 um2) for the top, both
within the locked goals.

Known weaknesses, each listed until a test or a fix removes it:

- Four mutants survive the bench. The held swap field of the register
  block differs only if csr_addr, csr_we or csr_wdata change while csr_req
  is 1, which the interface manual forbids. The read capture of a
  second-beat scatter SRAM, with its output inverted, flips once between
  capture and the egress's sample and so reads correctly. The inverted
  scan clock in the qtr clock mux acts only in scan mode, and the RTL has
  no scan chains. Bit 1 of the reset release counter is equivalent, since
  only bit 5 is read and it rises in the same cycle.
- Bench run arming stops reg_clk across a core reset. The interface manual
  states that the datapath then stays idle, but it does not otherwise say
  whether reg_clk may stop.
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
  cannot state the pin-skew budget; its flow covers the scan hops between
  clocks through the functional constraints, and flat timing checks the
  rest. The budget counts mean arrivals and leaves out the derate on the
  top's unshared clock path, which flat timing shows at FF.
- The core_clk pin net of the partition runs 57 um on M2 along its south
  edge. The route stage's first global route puts it on M4 and M5; the
  detailed placement after the stage's repair then turns the root buffer
  from MY to R0, its input pin moves by 0.77 um, and the incremental global
  route takes the net again on M2, outside the clock layers, although the
  net is typed as a clock net (guides written after each step of a
  replay of the route stage on the release run's clock tree database).
  With the buffers on the clock pin nets held in place through that
  detailed placement, the same replay kept the net on M4 and M5 (global
  route only, not taken through detailed routing). The change needs a
  partition rebuild from route and is not in this release.
- The top's tree stage splits leaves by their half-perimeter only; the
  farther cases are left to the ECO's first step.
- The flows' own reports with both corners loaded mix the corners' latency
  of the divided clocks, so the top's final report is not used; sign-off
  and flat timing read one corner a session.
- The partition's ECO no longer repairs slew, since repair_design there
  buffered nets whose extracted slew was far inside the limit, for a reason
  not found. Slew is judged on the ECO's extracted report and at sign-off.
- The partition's setup margin at SS is 1.7 ps in release 1.0 (3.4 ps in
  run 18), on the rst_n fanout into its output stage. Its NOR gates see
  input slews up to 345 ps in the ECO's own report (the flow's limit there
  is 320 ps with its margin; sign-off's electrical check passes), and any
  ECO that routes nets again near that fanout costs setup on it (runs 16
  and 17 lost 25 and 5 ps).
- The pin trim by sizing costs a timing update of the whole top for each
  size tried, about 12 minutes a copy after the tree.
- The SRAM model is typical only, so every figure on a path through an
  SRAM, and the chip's power and IR drop, are estimates.

## Release 1.0

Release 1.0 is commit c59cdc4. It holds the RTL of both levels, the bench,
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
| `make handoff` | views of both levels for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode), each read back, with a manifest |
| `make bench-lanes3` | six bench runs on a copy of the RTL with three lanes |
| `make unit-size` | cells by unit in the synthesized netlists of both levels |
| `make reports` | flat timing, crossing skew, skew and insertion across the hierarchy, SLVT share and utilization, layout review, and at the top the partitions' pin spread, the hold buffers by class and the drop map |
| `make signoff` | both levels from a clean checkout to GDS and through their ECOs, `signoff` at both levels, the reports, the four-state run and the scan shift simulation |
| `make early` | `signoff run --early` on both placed levels |
| `make ci` | what continuous integration runs |

The test command is `bash .ci/run`, which calls `make ci`. On this machine
of 15 cores it took 10 to 11 minutes (commits d561a31 and 82a8cea, with
other runs beside it), against 25 minutes on the earlier machine (commit
95176e5).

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
