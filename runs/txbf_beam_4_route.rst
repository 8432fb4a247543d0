Beam partition, run 6 and 7: clock tree and routing
===================================================

Run 6 builds the clock trees on the placed four-lane partition of run 5 and
repairs timing on them. Run 7 routes it, fills it and streams the GDS. The
stages are ``make beam-cts``, ``beam-route`` and ``beam-final``, and the
abstract views come from ``make beam-views``.

Clock tree. The three trees start at their own pins and are built on M4 and
M5 with LVT buffers (BUFx4, BUFx8 and BUFx12), with the clock wires estimated
on M5. The tree builder gave core_clk four or five buffers from pin to
register and the divided clocks two or three, so half_clk and qtr_clk came
out 71 ps and 95 ps early at the slow corner::

    core_clk slow insertion min 225.4 max 236.5 mean 230.5 ps, skew 11.2 ps, 2044 registers
    half_clk slow insertion min 156.9 max 166.5 mean 159.4 ps, skew 9.6 ps, 258 registers
    qtr_clk slow insertion min 131.5 max 138.4 mean 135.6 ps, skew 6.8 ps, 301 registers
    crossing pairs 614, slow worst arrival difference -98.3 ps, u_input.slope[12]$_DFFE_PP_ (qtr_clk) against u_step.arrived_slope[12]$_DFF_P_

The specification allows 60 ps at a crossing pair. The flow now puts a chain
of BUFx4 at each divided clock's pin, one at a time, until its mean arrival
at the slow corner meets core_clk's. Three went on half_clk and four on
qtr_clk, and the fast corner followed within 2.1 ps::

    half_clk: 3 buffers, 2.7 ps from core_clk at the slow corner
    qtr_clk: 4 buffers, 0.3 ps from core_clk at the slow corner

The tree is built without a wire rule and the rule is put on all clock nets
after repair, since repair_timing stops with ODB-0445 on a tree that has one.
The rule doubles the spacing on M4 and M5 and keeps the width. The kit's deck
forbids an M4 or M5 wire whose width is an even multiple of 24 nm (M4.W.3,
M5.W.3), and its technology LEF allows 24 nm and then 120 nm, so the double
width of the specification cannot be drawn in this kit.

After the tree the func constraints are read again with the tree marked as
built, so that the port budgets count from the mean arrival at the
registers. Setup repair then had 31 endpoints to mend at -21.2 ps, and hold
repair at the fast corner, with a 5 ps margin and scan_en left free, put in
413 buffers, most of them on the scan chains.

Routing. Global routing on M2 to M5, with the clocks on M4 and M5 and a
quarter of each layer held back, had no overflow (M2 51%, M3 41%, M4 18%, M5
3%). Setup at global route was -33.8 ps on core_clk, and repair there resized
85 cells for setup and put in 14 hold buffers before the router ran. The
technology LEF has no antenna rules, so the antenna check found nothing and
the repair had no diode to place. Detailed routing on 8 threads took five
passes and about 40 minutes::

    [INFO DRT-0199]   Number of violations = 12817.
    [INFO DRT-0199]   Number of violations = 1844.
    [INFO DRT-0199]   Number of violations = 1481.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 166240 um.

Fill puts filler and decap cells of both flavours into every gap, beside the
taps, since a gap next to an SLVT cell takes SLVT fill only. The database and
DEF are written before extraction, and the GDS is streamed from the DEF with
the platform's KLayout technology and cell GDS.

Timing on extracted parasitics (rcx_patterns.rules), with scan held off by
the SDC as at sign-off::

    core_clk slow insertion min 196.5 max 207.4 mean 201.3 ps, skew 10.9 ps, 2044 registers
    half_clk slow insertion min 214.7 max 224.0 mean 217.7 ps, skew 9.3 ps, 258 registers
    qtr_clk slow insertion min 213.0 max 220.3 mean 217.0 ps, skew 7.3 ps, 301 registers
    crossing pairs 614, slow worst arrival difference 25.8 ps
    core_clk slow setup worst 8.2 ps, total 0.0 ps, hold worst 13.9 ps, total 0.0 ps
    half_clk fast setup worst 167.1 ps, total 0.0 ps, hold worst -4.0 ps, total -54.3 ps
    qtr_clk fast setup worst 254.1 ps, total 0.0 ps, hold worst -3.2 ps, total -22.1 ps

Setup gained 7.6 ps on core_clk from the estimate to the extraction, but the
divided clocks lost their balance. Extraction made core_clk's tree 28 ps
faster than its estimate on M5, while the buffer chains at the divided
clocks' pins, which are mostly cell delay, hardly moved. half_clk and qtr_clk
now arrive 16 ps after core_clk at the slow corner and 8 ps after it at the
fast one, which is still inside the 60 ps of the specification but takes
that much from every hold path from core_clk into them. The worst are the
scan paths from ``four.u_collect.pair`` into ``out_data``, whose hold was
+4.3 ps after the tree. The chains should be balanced on routed parasitics,
or the hold margin at global route raised to about 15 ps, and neither has
been tried.

==================  ==============  ================  ==================
figure              placement (5)   clock tree (6)    routed (7)
==================  ==============  ================  ==================
clocks              ideal           propagated        propagated
parasitics          placement       placement         extracted
core_clk WNS, SS    +0.7 ps         +0.6 ps           +8.2 ps
core_clk TNS, SS    0               0                 0
half_clk WNS, SS    +81.2 ps        +34.0 ps          +43.4 ps
qtr_clk WNS, SS     +217.8 ps       +170.5 ps         +187.7 ps
hold WNS, FF        +3.3 ps         +4.1 ps           -4.0 ps
placed cells        34,635          35,655            35,669
cell area           4,451 um2       4,574 um2         4,576 um2
utilization         56.71%          58.29%            58.31%
router DRC          none            none              0
overflow            0               none              0
==================  ==============  ================  ==================

Sign-off on the routed partition (``signoff run signoff/txbf_beam.toml``)
agrees with the flow's extraction on setup to the tenth of a picosecond and
fails on hold, slew, two design checks and the record::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  crossings    fail unlisted/func: 876 crossings with no [[crossing]] entry: four.u_collect.out_data[222] (half_clk)
                       to scan_out[0] (core_clk), four.u_collect.pair[9] (core_clk) to four.u_collect.out_data[9] (half_clk) ...
    FAIL  electrical   fail slew/func/SS: 32 pins over; worst place4010/A 0.3556 ns (at most 0.32)
                       fail slew/func/FF: 47 pins over; worst place4010/A 0.376 ns (at most 0.32)
    FAIL  slack        fail hold/func/TT: -0.00123 ns (at least 0), four.u_collect.pair[22]$_DFFE_PP_/QN to four.u_collect.out_data[23]$_SDFF_PN0_/SI
                       fail hold/func/FF: -0.003966 ns (at least 0), four.u_collect.pair[25]$_DFFE_PP_/QN to four.u_collect.out_data[28]$_SDFF_PN0_/SI; 35 of 5206 endpoints miss
    ERROR record       error run: runs/signoff.csv has no row for txbf_beam
    SIGNOFF FAIL txbf_beam (not signed off): 22 passed; failed: structure, crossings, slack, electrical, record

The hold misses are the ones described above, in both modes. The worst slew
misses are on the 84 loads of one BUFx10 that repair put in during placement
(``net4002``). Their slew was within the limit on the global-route estimate
and is 36 ps over it at SS once extracted, so repair at global route needs a
slew margin. ``scan_mode`` reaches no cell of the partition, and the three clocks
keep a fixed phase, which the configuration does not yet declare. Routing,
drc (no marker beyond the stock rules), lvs, clocks (skew 27.5 ps, clock pin
slew 25 ps, port skew 19 ps), power (13.7 mW), ir (0.22%) and the rest pass.
Setup is +8.2 ps at SS, and hold +4.1 ps at SS.

The abstract views are in ``build/txbf_beam/views``: the LEF and one Liberty
for each of slow, typical and fast, each written in a session with only its
corner loaded, from the func constraints without ``set_driving_cell``, on the
extracted parasitics. The top still reads the views of the placed partition
until its ``TOP_BEAM_VIEWS`` names that folder.

Not checked: the top on these views, the hold and slew repairs described
above, the three-lane partition after placement, and the clock wires at
double width, which the kit does not allow.
