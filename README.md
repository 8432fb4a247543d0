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

The design is not signed off. The partition is routed to GDS and has had a
whole sign-off run in both modes, which passes every check but setup, short
by 3.7 ps at SS on 13 endpoints. The top is routed to GDS on the
partition's views (run top 5), with 6 router markers left where its straps
end beside the partitions' pins. Its whole sign-off run was started and
stopped unfinished at this landing; the checks it had finished are below.
Figures come from the runs named in each row (records in [runs/](runs)),
made on the RTL of commit 3e05854, which is frozen (see below), with the
flow of commit e6554ff and the later commits named in the records.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, partition | 0.8889 ns | setup -3.7 ps on 13 of 5,206 endpoints, extracted, 5% OCV, 3% uncertainty | sign-off of txbf_beam run 9 |
| Hold at FF, partition | 0 ps, 10 ps uncertainty | +6.8 ps | sign-off of txbf_beam run 9 |
| Top level, setup at SS | 0.8889 ns | -26.2 ps on 12 endpoints (domain reset into the egress), extracted, in the top's sign-off and in flat timing | runs/top_route.rst, run 5 |
| Top level, hold | 0 ps | functional mode passes at SS, TT and FF; shift mode -236 ps on 115 endpoints at SS (scan paths at the clock root) | runs/top_route.rst, run 5 |
| Flat timing, top and partitions | no negative slack | setup -26.2 ps; hold -221.9 ps in shift mode on 4,649 endpoints inside the partitions | runs/flat_timing.txt |
| Crossing skew across the hierarchy | 60 ps | 5,062 pairs; +78.5 ps at SS from the top's core_clk registers into the partitions; -399.3 ps into the root-clocked divider | runs/crossing_skew.txt |
| Skew and insertion from the top's pins | 100 ps, 600/715 ps | insertion 570.7 ps (core_clk) and 583.0 ps (qtr_clk) at most at SS; skew 103.9 and 124.0 ps on the divided clocks at SS, 497.3 ps on core_clk with the dividers counted | runs/clock_budget.txt |
| Top level, detailed route | no router violation | 6 markers after 12 passes, at the north partitions' pin edge against the top's M5 and M6 straps | runs/top_route.rst, run 5 |
| Top's own size | about 13,000 cells (ceiling 26,000) | 15,395 synthesized, 21,214 routed (3,830 hold buffers) | runs/slvt_util.txt |
| Throughput | 16/L core cycles per subcarrier per beam | 4.0 at L = 4 | bench `+test=workload` |
| Latency | 144 qtr_clk cycles at L = 4 | 137 | bench `+test=workload` |
| Partition size | about 25,000 cells (ceiling 50,000) | 36,327 synthesized, 36,713 routed | sign-off of txbf_beam run 9 |
| Partition die | 58% utilization on the core | 129.60 x 66.96 um (8,678.0 um2), core 125.28 x 62.64 um, 59.3% after routing | sign-off of txbf_beam run 9 |
| SLVT share | at most 28% | partition 0.41%, top 0.91%, 0.47% over the whole chip | runs/slvt_util.txt |
| Partition power and IR drop | 1% drop in the partition | 13.7 mW at the workload, drop 0.22% | sign-off of txbf_beam run 9 |
| Router violations, DRC, LVS, partition | none | 0, drc and lvs pass | sign-off of txbf_beam run 9 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `make bench` |
| Sign-off | SIGNOFF PASS at both levels | txbf_beam: 25 checks pass, setup open; txbf: stopped unfinished, 19 checks passed and routing, slack, clocks and electrical failed by then | runs/signoff.csv, runs/top_route.rst |

## Closed and open

Closed: the specification, the review table, the reference model and
generated cases, the RTL of both levels at full size (frozen, see below),
the self-checking bench (ten runs, all passing on the RTL), constraints for
both modes at both levels, and the flows of both levels from RTL to GDS.

Also closed: `signoff run --only lock,design,bench,coverage,mutants` passes
on the top (line coverage 99.6%, branch coverage 98.8%, 27 of 30 mutants
caught over all modules and 19 of 20 in control logic), and continuous
integration runs it, coverage included. `signoff run --early` gives
SIGNOFF PARTIAL with no failure at both levels, the four-state power-up run
passes (`make xstate`), and the scan shift simulation flushes the
partition's 8 chains and the top's 6 (`make scan-shift`). The partition
passes 25 sign-off checks, slew and hold included, and its figures are in
runs/signoff.csv.

Open, each with its figure in [signoff/pending](signoff/pending): the
partition's setup miss of 3.7 ps at SS; the top's 6 router markers, its
setup miss of 26.2 ps, its shift-mode hold, 33 clock pins over the clock
slew limit, four pins over the slew limit and its unfinished sign-off run; flat hold in shift mode, crossing skew and
skew across the hierarchy; the partition's utilization of 59.28% after
routing against 58%; and R5, with about a fifth of the partition's and a
quarter of the top's clock wire below the clock layers. R7 passes (no
overflow at the SRAMs' pin faces). The hierarchy reports ran on the flows' own netlists
and SPEF (`FLAT_SOURCE=flow`), since the top's sign-off run did not finish.

The RTL is frozen at commit 3e05854 (doc/plan.rst, section RTL freeze).
Later changes need a reason from a report, a review or a failing test, and
are made as ECOs. The die outlines that follow from 58% utilization are
129.60 x 66.96 um (8,678.0 um2) for the partition and 304.344 x 231.12 um
(70,340.0 um2) for the top.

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
- A three-lane build fails every bench run (the partition's three-lane
  output order is wrong at block 0, bin 1). Four lanes are built, so this
  affects only the alternative that the lane-count trial rejected.
- The partition holds 36,327 synthesized cells against the estimate of
  25,000, and the top's own logic 15,395 against 13,000. Both are within
  the ceilings.
- The clock nets keep the minimum width with double spacing, because the
  kit forbids the planned double width on M4 and M5.
- Timing-driven global placement of the top aborts inside the resizer, so
  the top is placed without it and repaired after (a tool fault, recorded
  in runs/top_place.rst).
- The two divider registers of the top are outside the scan chains. They
  are clocked at the root of the tree, several hundred ps ahead of any
  chain neighbour.
- The partition's ECO stage, which would mend its setup miss, broke
  half_clk setup by 35 ps after extraction (runs/txbf_beam_6_rebuild.rst),
  and the cause was not read.
- The flows' own reports with both corners loaded mix the corners' latency
  of the divided clocks. The top's final report (setup -138.9 ps, hold
  -135.8 ps) is therefore not used; sign-off and flat timing read one corner
  a session.
- In shift mode the partitions' three clock pins see scan_clk up to about
  200 ps apart, because only the core branch carries the chain that matches
  the divider's clock-to-output. The partitions' chains cross between their
  clocks, so flat timing finds hold misses there that neither level's own
  sign-off sees.
- The crossing-skew and clock-budget reports count the two root-clocked
  divider registers as tree sinks, which sign-off leaves out.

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
| `make beam-final beam-views` | partition: clock tree, routing, fill, GDS, LEF and Liberty per corner |
| `make beam-eco` | partition: setup, slew and hold ECO on the routed database (not used for sign-off) |
| `make top` | top: partition views, synthesis, floorplan, grid, scan, placement, check |
| `make top-final TOP_BEAM_VIEWS=build/txbf_beam/views` | top on the routed partition's views: clock tree, routing, fill, GDS |
| `make reports` | flat timing, crossing skew, skew and insertion across the hierarchy, SLVT share and utilization, layout review |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels, the reports, the four-state run and the scan shift simulation |
| `make early` | `signoff run --early` on both placed levels |
| `make ci` | what continuous integration runs |

The test command is `bash .ci/run`, which calls `make ci`.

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
