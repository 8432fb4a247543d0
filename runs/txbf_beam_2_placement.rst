Beam partition, run 2 to 5: placement
=====================================

From run 2 on, the lane was built from Booth rows and carry-save trees, and
each RTL version was taken through the whole flow at four lanes and, from run
3, at three. Runs 3 to 5 differ only in the RTL, which moved the latency from
16 to 20 core cycles at four lanes and from 24 to 28 at three. The table of
all runs is ``runs.csv``; this record gives run 5, the complete RTL.

Floorplan. The core is sized from the synthesized cells with the flops
already swapped for scan flops, at 58% and 2:1, with a 2.16 um margin to the
die. All 380 signal pins are on M5 at the south edge: 124 clock, input, scan
and control pins packed on every second track at the east end, and the 256
``out_data`` pins every eighth track westward from x = 4.14 um, slot 0 first::

    four lanes   cells 36326, scan flops 2603, cell area 4542.19 um2 (scan flops in, taps out)
                 core 125.280 x 62.640 um at (2.160 2.160), area 7847.54 um2, aspect 2.000
                 die 129.600 x 66.960 um at (0 0), area 8678.02 um2
                 utilization 57.88% without taps, 58.27% with taps
    three lanes  cells 38373, scan flops 3373, cell area 4871.31 um2
                 core 130.140 x 65.070 um, die 134.460 x 69.390 um
                 utilization 57.52% without taps, 57.90% with taps

Placement at four lanes. The synthesis buffers are removed first (3,489 of
them), so that timing-driven placement sees the logic. Its two timing
passes saw -42 ps and -30 ps, and repair at the slow corner closed it before
and after legalisation::

    [INFO GPL-0106] Timing-driven: worst slack -4.2304826e-11
    [INFO GPL-0106] Timing-driven: worst slack -2.9711622e-11
    [INFO RSZ-0094] Found 16 endpoints with setup violations.
           0* | ... |  -25.869 |     -411.4 | ... | lane\[2\].u_lane.zi_upper\[17\]$_DFF_P_/D
        final | ... |    0.355 |        0.0 | ... | lane\[2\].u_lane.zi_upper\[15\]$_DFF_P_/D
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        final | ... |    1.635 |        0.0 | ... | lane\[3\].u_lane.zi_upper\[16\]$_DFF_P_/D

The report at the slow corner, with 5% derates and 3% uncertainty, ideal
clocks::

    cells 34635, cell area 4450.52 um2, utilization 56.71%, slvt 23 (0.1%)
    core_clk setup at the slow corner: worst 0.7 ps, total 0.0 ps at its registers
    half_clk setup at the slow corner: worst 81.2 ps, total 0.0 ps at its registers
    qtr_clk setup at the slow corner: worst 217.8 ps, total 0.0 ps at its registers
    placement check clean
    worst slack min 3.29

The worst core_clk path runs from the quadrant register of a lane, through a
buffer tree of 54 loads with a 170 ps slew, into the one's-complement
pre-add and its carry ripple (five MAJx2), to ``minus_c_minus_s[15]``. The
half_clk and qtr_clk paths that bind start at ``rst_n``, which resets the
256 output registers. Global routing on M2 to M5, with a quarter of each
layer held back, has no overflow (M2 50%, M3 40%, M4 18%, M5 2%).

Three lanes, same flow: 36,103 cells, 4,729.65 um2, 55.85%, no SLVT;
core_clk +7.8 ps (``k1_carry[7]`` to ``zi_upper[12]``), half_clk +43.3 ps
(``div_phase[1]`` to the reorder buffer's output), qtr_clk +136.2 ps, hold
+2.9 ps, no overflow. The picture shows a channel across the core and a
cluster apart at the north-east corner, which a lower placement density
would spread.

==================  =========  =========  =========  =========
figure              run 2, L4  run 5, L4  run 3, L3  run 5, L3
==================  =========  =========  =========  =========
core_clk WNS        -3.9 ps    +0.7 ps    -1.0 ps    +7.8 ps
core_clk TNS        -7.5 ps    0          -1.4 ps    0
half_clk WNS        +82.9 ps   +81.2 ps   +45.0 ps   +43.3 ps
qtr_clk WNS         +134.2 ps  +217.8 ps  +129.2 ps  +136.2 ps
hold, ideal clocks  +3.7 ps    +3.3 ps    +3.0 ps    +2.9 ps
synthesized cells   35,571     36,327     38,387     38,374
placed cells        34,593     34,635     36,702     36,103
cell area           4,342 um2  4,451 um2  4,772 um2  4,730 um2
SLVT share          0.8%       0.1%       0.7%       0%
==================  =========  =========  =========  =========

What failed on the way. The first congestion estimate sat at the end of the
placement script and printed no figures, because ``global_route`` prints its
report only with ``-verbose``; the make rule's grep then failed and left the
database behind as if built. Global routing now runs as its own step with
``-verbose``, and the Makefile deletes the target of any failed rule.

Not checked yet: the clock tree and the port budgets counted from it, hold
repair (shift paths included), shift-mode timing with real clocks, routing,
the grid's drop against the 1% limit, and sign-off timing on extracted
parasitics.

Lane count. Both lane counts met timing at placement, and four lanes gave
the smaller partition (34,635 placed cells against 36,103) and the shorter
latency, so ``txbf_pkg::LANES`` stays at 4. Neither count comes near the
estimate of 25,000 cells: the flat mapping for delay builds the Booth
products and carry-save trees from small gates.
