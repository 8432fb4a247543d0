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

The design is not signed off. Both levels are routed to GDS and have had
whole sign-off runs in both modes. The partition, after an ECO on its routed
database (run 11), passes every sign-off check (SIGNOFF PASS, 26 checks).
The top (run 6) passes 26 checks, routing, DRC, LVS, electrical and
levels among them, and misses setup by 12.0 ps on one
endpoint, shift-mode hold by 9.3 ps on a few scan and register-port inputs,
the clock slew limit on 27 clock pins and the IR drop limit. Flat timing
across the hierarchy finds hold misses of up to 33.4 ps inside the
partitions, between their core_clk and divided-clock registers, because the
top delivers the partitions' three clock pins 10 to 40 ps apart after
extraction. Figures come from the runs named in each row (records in
[runs/](runs)), made on the RTL of commit 3e05854, which is frozen (see
below), and on the flow of commit 180963a.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, partition | 0.8889 ns | setup +8.8 ps, extracted, 5% OCV, 3% uncertainty | sign-off of txbf_beam run 11 (ECO) |
| Hold at FF, partition | 0 ps, 10 ps uncertainty | +9.9 ps | sign-off of txbf_beam run 11 |
| Top level, setup at SS | 0.8889 ns | -12.0 ps on 1 of 7,337 endpoints (domain reset into the egress) | sign-off of txbf run 6 |
| Top level, hold | 0 ps | functional mode passes at SS, TT and FF (+7.5 ps at FF); shift mode -9.3 ps at SS, -4.4 ps at FF on 3 and 11 endpoints | sign-off of txbf run 6 |
| Top level, clock slew | 60 ps at TT | 81.6 ps on 27 of 3,105 clock pins (reg_clk and two egress leaves) | sign-off of txbf run 6 |
| Top level, IR drop | 2% per rail at the top | 4.35% VDD, 2.26% VSS beside the south partitions' top edge | sign-off of txbf run 6 |
| Flat timing, top and partitions | no negative slack | setup -12.0 ps at SS on 1 endpoint, as the top's sign-off; hold -29.0 ps at SS and -13.8 ps at FF in functional mode and -33.4 ps at SS in shift mode, 3,270 endpoints in all, inside the partitions between core_clk and divided-clock registers | runs/flat_timing.txt |
| Crossing skew across the hierarchy | 60 ps | 5,060 pairs; +67.3 ps (into half_clk) and +81.8 ps (into qtr_clk) at SS from the top's core_clk registers into the partitions; the other directions and FF pass | runs/crossing_skew.txt |
| Skew and insertion from the top's pins | 100 ps, 600/715 ps | insertion passes (472.2 ps core_clk, 508.7 ps qtr_clk at most at SS); skew passes but for qtr_clk at SS, 117.9 ps; the two root-clocked divider registers are left out | runs/clock_budget.txt |
| Router violations, DRC, LVS | none | 0 at both levels; drc and lvs pass at both levels | sign-off of txbf run 6, txbf_beam run 11 |
| Chip power at the workload | none set | 87.0 mW, 81.9 mW of it in the macros (the four partitions at 13.7 mW each and the ten SRAMs); an estimate, since the SRAM model is typical only | sign-off of txbf run 6 |
| Top's own size | about 13,000 cells (ceiling 26,000) | 14,856 synthesized, 21,838 routed (about 4,100 hold buffers) | sign-off of txbf run 6 |
| Throughput | 16/L core cycles per subcarrier per beam | 4.0 at L = 4 | bench `+test=workload` |
| Latency | 144 qtr_clk cycles at L = 4 | 137 | bench `+test=workload` |
| Partition size | about 25,000 cells (ceiling 50,000) | 36,327 synthesized, 36,761 routed | sign-off of txbf_beam run 11 |
| Partition die | 58% utilization on the core | 129.60 x 66.96 um (8,678.0 um2), core 125.28 x 62.64 um, 59.33% after routing | txbf_beam run 11 |
| SLVT share | at most 28% | partition 0.43%, top 1.31%, 0.54% over the whole chip | runs/slvt_util.txt |
| Power and IR drop, partition | 1% drop in the partition | 13.7 mW at the workload, drop 0.15% | sign-off of txbf_beam run 11 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `make bench` |
| Sign-off | SIGNOFF PASS at both levels | txbf_beam: SIGNOFF PASS, 26 checks; txbf: SIGNOFF OPEN, 26 checks pass and ir, slack and clocks are open | runs/signoff.csv |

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
partition's 8 chains and the top's 6 (`make scan-shift`). The partition's
setup miss of run 9 is closed by its ECO (runs/txbf_beam_7_eco.rst), and the
top's router markers, DRC markers, slew misses and scan_clk port buffer by
run 6 (runs/top_6.rst).

Open, each with its figure in [signoff/pending](signoff/pending): the top's
setup and shift-mode hold misses, its clock slew on 27 pins and its IR drop;
flat hold inside the partitions, crossing skew and skew across the
hierarchy; the partition's utilization of 59.33% after routing against 58%;
and R5, with part of the clock wire below the clock layers at both levels.
R7 passes (no overflow at the SRAMs' pin faces).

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
  25,000, and the top's own logic 14,856 against 13,000. Both are within
  the ceilings.
- The clock nets keep the minimum width with double spacing, because the
  kit forbids the planned double width on M4 and M5.
- Timing-driven global placement of the top aborts inside the resizer, so
  the top is placed without it and repaired after (a tool fault, recorded
  in runs/top_place.rst).
- The two divider registers of the top are outside the scan chains. They
  are clocked at the root of the tree, several hundred ps ahead of any
  chain neighbour. The crossing-skew and clock-budget reports leave them
  out by name and say so.
- The partition times the crossings between its three clocks with its
  pins in step and keeps under 10 ps of hold margin. The top balances the
  pins on estimated parasitics at one corner, in each mode, and after
  extraction they differ by 10 to 40 ps. The partition's constraints do not
  yet budget that skew, which is why flat timing finds hold misses inside
  it that neither level's own sign-off sees.
- The flows' own reports with both corners loaded mix the corners' latency
  of the divided clocks, so the top's final report is not used; sign-off
  and flat timing read one corner a session.
- The partition's ECO no longer repairs slew, since repair_design there
  buffered nets whose extracted slew was far inside the limit, for a reason
  not found. Slew is judged on the ECO's extracted report and at sign-off.
- The top's ECO stage, which moved the reg_clk leaf drivers to their
  registers, stopped in detailed routing with a segmentation fault after
  "checkConnectivity break, net scan_in[35]"; it is not in the flow.
- About 4,100 hold buffers at the top, 1,810 of them for shift mode.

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
