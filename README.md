# Plywood-TXBF

Plywood-TXBF is the transmit beamformer of one carrier and sixteen antenna
elements of an FR3 radio unit. It takes four beams of frequency-domain
subcarriers, multiplies each beam by a per-element phasor that is linear in
element and subcarrier index (a spatial DFT column and a true-time-delay
ramp in one product), sums the beams per element, and hands sixteen element
streams to the IFFT in grid order. It is built in ASAP7 at a 1.125 GHz core
clock: four identical beam partitions (`txbf_beam`) under a top level
(`txbf`) with ten SRAMs.

![top level after placement](runs/top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The partition is routed to GDS and has had
a full sign-off run, which fails on hold (-4.0 ps at FF), slew and the
record. The top is placed at four lanes on the partition's views; its
clock tree, routing and GDS are still to come. Figures below come from
the runs named in each row (records in [runs/](runs)), made on the RTL of
commit 3e05854, which later commits have not changed.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS | 0.8889 ns | partition routed and extracted, setup WNS core_clk +8.2 ps, half_clk +43.4 ps, qtr_clk +187.7 ps (5% OCV, 3% uncertainty) | runs/txbf_beam_4_route.rst, run 7 |
| Hold at FF | 0 ps, 10 ps uncertainty | partition -4.0 ps (35 endpoints, open); +7.7 ps after the ECO stage, which still misses slew on 11 pins and is not signed off | runs/txbf_beam_4_route.rst, run 7; runs/txbf_beam_5_eco.rst, run 8 |
| Top level at SS | 0.8889 ns | top placed on the routed partition's views, core_clk +255.7 ps, half_clk +288.3 ps, qtr_clk +31.0 ps (ideal clocks) | runs/top_place.rst, run 4 |
| Throughput | 16/L core cycles per subcarrier per beam | 4.0 at L = 4 | bench `+test=workload` |
| Latency | 144 qtr_clk cycles at L = 4 | 137 | bench `+test=workload` |
| Partition size | about 25,000 cells (ceiling 50,000) | 34,635 placed (36,327 synthesized) | runs/txbf_beam_2_placement.rst, run 5 |
| Top's own size | about 13,000 cells (ceiling 26,000) | 16,141 placed (15,395 synthesized) | runs/top_place.rst, run 4 |
| Partition utilization | 58% | 57.9% sized, 56.7% placed | runs/txbf_beam_2_placement.rst |
| SLVT share | at most 28% | 0.1% in the partition | runs/txbf_beam_2_placement.rst |
| Skew, insertion, crossing skew | 100 ps, 600/715 ps, 60 ps | partition alone: skew 11 ps, insertion 201 to 218 ps (mean, SS), crossing pairs within 25.8 ps; across the hierarchy not built | runs/txbf_beam_4_route.rst, run 7 |
| Static IR drop | 1% partition, 2% top | partition 0.22% at 13.7 mW; top not run | runs/txbf_beam_4_route.rst, sign-off |
| Router violations, DRC, LVS | none | partition 0, drc and lvs pass | runs/txbf_beam_4_route.rst |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `make bench` |
| Sign-off | SIGNOFF PASS at both levels | not run in full | |

## Closed and open

Closed: the specification, the review table, the reference model and
generated cases, the RTL of both levels at full size, the self-checking
bench (nine runs, all passing on the RTL), constraints for both modes at
both levels, and the flows of both levels through placement with their
floorplan checks.

Also closed: `signoff run --only lock,design,bench,coverage,mutants` passes
on the top (line coverage 99.6%, branch coverage 98.8%, 26 of 30 mutants
caught over all modules and 19 of 20 in control logic), `signoff run
--early` gives SIGNOFF PARTIAL with no failure at both levels, the
four-state power-up run passes (`make xstate`), and the scan shift
simulation flushes the partition's 8 chains and the top's 6 (`make
scan-shift`).

Open, each with its figure in [signoff/pending](signoff/pending): the
partition's hold and slew misses and its record row; the top's clock tree,
routing, GDS and full run; flat timing across the hierarchy; the
crossing-skew, skew and insertion reports across the hierarchy; the SLVT
and utilization script; the partition's workload power as the top's macro
power for the IR-drop check.

Known weaknesses, each listed until a test or a fix removes it:

- Five mutants survive the bench. Four cannot be seen from the ports in
  functional mode: the held command fields of the register block (stable
  while `csr_req` is 1), the arming flag of the ingress (the register
  block clears CTRL.enable before the core domain leaves reset), the
  inverted scan clock in the clock mux (scan mode only), and the reset
  release counter. The fifth, one bit of a scatter SRAM's read capture,
  was not analysed further.
- A three-lane build fails every bench run (the partition's three-lane
  output order is wrong at block 0, bin 1). Four lanes are built, so this
  affects only the alternative that the lane-count trial rejected.
- The partition holds 34,635 placed cells against the estimate of 25,000,
  and the top's own logic 16,136 against 13,000. Both are within the
  ceilings.
- The partition's scan stage leaves each old `scan_out` tie-off cell on a
  net of the port's name, so the netlist written from that stage drives
  the port twice. Placement removes the buffers and the shift simulation
  passes there, but eight TIELO cells stay without a load.
- The clock nets keep the minimum width with double spacing, because the
  kit forbids the planned double width on M4 and M5.
- Timing-driven global placement of the top aborts inside the resizer, so
  the top is placed without it and repaired after (a tool fault, recorded
  in runs/top_place.rst).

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
| `make beam-eco` | partition: hold and slew ECO on the routed database |
| `make top` | top: partition views, synthesis, floorplan, grid, scan, placement, check |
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
| flow/ | synthesis settings and the project's Tcl stages by level |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run tables, records and layout pictures |
| doc/ | plan, interface manual, design review |
