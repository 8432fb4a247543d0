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
[doc/design_review.rst](doc/design_review.rst). The integration notes,
with the known weaknesses, are [doc/integration.rst](doc/integration.rst),
and the release history is [doc/releases.rst](doc/releases.rst).

## Status

Release 1.4 is commits ed8929f to 01633d8 (record
[runs/release_1_4.rst](runs/release_1_4.rst)). Its release run built both
levels into an empty build folder of a clean checkout with `make signoff`
and `make handoff`, the checkout moving forward during the run as the
record lists. It gave SIGNOFF PASS at txbf_beam (27 checks) and at txbf
(29 checks, after the crossing entry of 01633d8), and `make handoff` read
back every view of both levels equal to sign-off within 0.001 ps.
`signoff run --release` was not run for this release. Every own report
passes but the layout review's R5, so release 1.4 is signed off by the
command at both levels but is not yet a signed-off design.

Release 1.4 mends three faults of the top's RTL: a command carried out
before the register block was ever reset, a short power-up reset that
could skip the divider park, and a scatter assertion that failed on legal
capture-mode traffic (specification, section RTL freeze). Each has a
test that failed on the RTL of ed8929f and passes now (record, section
RTL mends and their tests). Release 1.3 is commit a957019
([doc/releases.rst](doc/releases.rst)).

Closed: the specification, the review table, the reference model and
generated cases, the RTL of both levels at full size, the self-checking
bench (twelve runs, all passing on the RTL and on the netlists, and six at
three lanes), the four-state runs, constraints for both modes at both
levels, the flows of both levels from RTL to GDS with an ECO stage each,
the integration notes, and `make handoff` with SDC views that stand alone.

Open, with its cause and every attempt in [signoff/pending](signoff/pending):

| Item | Reason and figure |
| --- | --- |
| layout_review | R5 fails at both levels in the release 1.4 run: 16.4 um of clock wire below the clock layers in the partition and 38.5 um at the top, pin access with no net between tree buffers among it |

## Targets

Every figure below is the release 1.4 run's (runs/release_1_4.rst) unless another run is named.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, partition | 0.8889 ns | setup +29.9 ps, extracted, 5% OCV, 3% uncertainty | release 1.4 run, sign-off of txbf_beam |
| Hold at FF, partition | 0 ps, 10 ps uncertainty and 30 ps between its clocks | functional +10.4 ps, shift mode +9.0 ps | release 1.4 run, sign-off of txbf_beam |
| Top level, setup at SS | 0.8889 ns | +67.2 ps | release 1.4 run, sign-off of txbf |
| Top level, hold | 0 ps | +7.1 ps at FF in both modes; shift mode +22.7 ps at SS | release 1.4 run, sign-off of txbf |
| Top level, clock slew | 60 ps at TT | 22.4 ps (release 1.3: 59.999 ps); slowest leaf 25.5 ps, runs/clock_leaves.txt | release 1.4 run, sign-off of txbf |
| Top level, IR drop | 2% per rail at the top | 1.34% worst (drop map runs/top_drop_vdd.png) | release 1.4 run, sign-off of txbf |
| Partition pin spread | 20 ps at SS and FF, both modes | 17.5 ps at most (u_beam0, shift, SS) | runs/pin_spread.txt, release 1.4 run |
| Flat timing, top and partitions | no negative slack | setup +30.0 ps at SS; hold +6.6 ps at FF (release 1.3: +0.6 ps) | runs/flat_timing.txt, release 1.4 run |
| Crossing skew across the hierarchy | 60 ps | worst -47.0 ps at SS (qtr_clk to core_clk) | runs/crossing_skew.txt, release 1.4 run |
| Skew and insertion from the top's pins | 100 ps, 600/715 ps | skew 74.5 ps at most (qtr_clk, SS), insertion within limits | runs/clock_budget.txt, release 1.4 run |
| Hold buffers at the top | at most 2,300 | 1,266 of 19,214 cells (release 1.3: 1,107): 51 at top ports, 329 at SRAM pins, 949 register to register, 26 clock muxes | runs/hold_classes.txt, release 1.4 run |
| Router violations, DRC, LVS | none | router 0, drc and lvs pass at both levels | release 1.4 run, sign-off of both levels |
| Clock wire below the clock layers (R5) | none beyond 1 um stubs and 15 um leaf pieces | partition 16.4 um, top 38.5 um (release 1.3: 188.3 um), pin access | runs/layout_review.txt, release 1.4 run |
| Chip power at the workload | below release 1.2's 87.4 mW | 87.28 mW, the top's own share 5.08 mW; an estimate, since the SRAM model is typical only | release 1.4 run, sign-off of txbf |
| Top's own size | about 13,000 cells (ceiling 26,000) | 15,188 synthesized, 19,200 routed | release 1.4 run, sign-off of txbf |
| Throughput | 16/L core cycles per subcarrier per beam | 4.0 at L = 4 | bench `+test=workload` |
| Latency | 144 qtr_clk cycles at L = 4 | 137 | bench `+test=workload` |
| Partition size | about 25,000 cells (ceiling 50,000) | 36,219 synthesized, 37,680 routed (specification, section Size) | release 1.4 run, sign-off of txbf_beam |
| Partition utilization | 58% of the core, placed | 56.44% placed, 60.14% routed | runs/slvt_util.txt, release 1.4 run |
| Die outlines | 8,678.1 and 70,340.1 um2 | 129.60 x 66.96 um, 304.344 x 231.12 um | goals of both sign-off runs, release 1.4 run |
| SLVT share | at most 28% | partition 0.51%, top 1.04%, 0.57% over the whole chip | runs/slvt_util.txt, release 1.4 run |
| Power and IR drop, partition | 1% drop in the partition | 13.8 mW at the workload | release 1.4 run, sign-off of txbf_beam |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | release 1.4 run, sign-off of txbf |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | release 1.4 run, sign-off of txbf |
| Sign-off | SIGNOFF PASS at both levels | txbf_beam: SIGNOFF PASS, 27 checks; txbf: SIGNOFF PASS, 29 checks | release 1.4 run, runs/signoff.csv |

## Building and testing

The project needs OpenROAD-flow-scripts (`FLOW_HOME`, default
/opt/orfs/flow) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, and the `signoff`
command, which is the project's sign-off tool. `build/` holds every
result and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS and through their ECOs, `signoff` at both levels, the reports, the four-state run and the scan shift simulation |
| `make handoff` | views of both levels for chip integration, each read back, and a manifest |
| `make bench` | `signoff` on the bench at both levels, with coverage and mutants at the top |
| `make bench-lanes3` | six bench runs on a copy of the RTL with three lanes |
| `make xstate` | the four-state power-up runs (Icarus Verilog): held and 0.5 ns resets, reg_clk idle at power-up, the sequencer from eight two-state starts, and the clock and reset unit again as generic gates |
| `make scan-shift` | the scan shift simulation of the placed partition and top |
| `make beam` | partition synthesis, floorplan, grid, scan, placement, check |
| `make beam-final beam-views` | partition clock tree, routing, fill, GDS, ECO, then LEF and Liberty per corner |
| `make beam-eco` | partition setup (sizing) and hold ECO |
| `make top` | top with partition views, synthesis, floorplan, grid, scan, placement, check |
| `make top-final TOP_BEAM_VIEWS=build/txbf_beam/views` | top clock tree, routing, fill, GDS |
| `make top-eco` | top far-leaf split, setup (sizing) and hold ECO, both modes, two rounds |
| `make reports` | flat timing, crossing skew, clock budget, SLVT share, utilization, layout review, pin spread, hold classes, drop map |
| `make unit-size` | cells by unit in the synthesized netlists of both levels |
| `make tree-budgets` | after `make signoff`, the shift-mode hold budgets for the top's scan-clock trim |
| `make early` | `signoff run --early` on both placed levels |
| `make ci` | what continuous integration runs: both benches, the four-state run, both levels through placement with checks and early sign-off, the scan shift simulation, and fault runs that must fail |

The test command is `bash .ci/run`, which calls `make ci`. It took 9.9 minutes on a clean clone of commit 01633d8 on this machine of 15 cores.

## Repository layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, wrappers and the SRAM model |
| tb/, tests/cases/ | the top-level bench and its generated cases |
| model/ | the bit-exact reference model and the case generator |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings, Tcl stages by level, reports (flow/reports) |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run tables, records and layout pictures |
| doc/ | specification, interface manual, review, integration notes, releases |
