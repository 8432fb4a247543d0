R5 at the top: trunk nets routed below the clock layers by the global router
============================================================================

In the release 1.3 run (runs/release_1_3.rst) the top's R5 reads 188.3 um,
against 26.8 um in release 1.2. Two nets between tree buffers carry 145.6
um of it on M4: clknet_3_0_0_clk_qtr (79.9 um), which drives 22 qtr_clk
leaf buffers and one SRAM leaf copy, and clknet_0_clk_reg (65.8 um), the
reg_clk root, which drives 16 tree buffers and one far-leaf copy. Both lie
in and beside the channel between the table SRAM at x = 42.98 to 59.70 um
and the first scatter SRAM at x = 83.97 um, just south of and inside the
SRAM row (y = 95.04 to 137.04 um). The third and fourth tries had the same
two nets on M4.

The detailed router follows the guides. The detail stage's last full
global route, run again with the detail stage's settings on that run's
route_shift.odb (one OpenROAD session, two threads, 80 s a route), gave
the same guides: 82.1 um of M4 guides for clknet_3_0_0_clk_qtr and 49.0
um for clknet_0_clk_reg beyond one gcell, horizontal runs on M4 and
vertical ones on M5, with one M6 guide between them.

What the trials showed, each a global route on that database with one
change:

==================================================  ==========================  ==========================
Change                                              clknet_3_0_0_clk_qtr        clknet_0_clk_reg
==================================================  ==========================  ==========================
none (the detail stage's settings)                  82.1 um on M4               49.0 um on M4
M6 layer adjustment 0 (was 0.25)                    82.1 um on M4               49.0 um on M4
``-critical_nets_percentage 0``                     82.1 um on M4               49.0 um on M4
``-congestion_iterations 0 -allow_congestion``      0 (M5 65 guides, M6 25)     0 (M5 43, M6 17)
==================================================  ==========================  ==========================

GRT's own ``isNonLeafClock`` (Python) returns true for both nets, so the
router gives them the clock layers, M5 to M7, and its first pass keeps
them there. The global route's first pass ends with overflow (482 in all
with the iterations turned off, 223 of it on M6), and the iterations that
remove overflow (ten of them, ``GRT-0101``) route some clock nets again
on M4, below their layers. The overflow report of the first pass names
clock nets on edges where each of them alone counts 200 against a
capacity of 13 to 22 (``capacity:19 usage:200 overflow:181`` for
clknet_0_clk_reg at (77.52, 107.16)). Those edges lie in gcell rows
(0.57 um) that the top's M6 supply pairs (0.288 + 0.096 + 0.288 um at 5.4
um pitch) cover in large part, and several name signal nets beside the
clock net, which share M6's tracks there: M6 is the
only horizontal clock layer, since M7 is vertical and the top routes
nothing above it.

Moving the 48 clock cells whose pins lay in a gcell row that the M6 pairs
cover by more than 0.314 um two or four rows away (a trial only, without
legalization) took both nets back to their layers, but the iterations
then put clknet_3_3_0_clk_qtr (47.3 um) and clknet_3_2_0_clk_qtr (22.8 um)
on M4 instead. The first pass still overflowed at 63 edges that clock
nets cross, in rows that the M6 pairs cover less than that bound, and so
the iterations ran.

So the cause is in the global router: its overflow iterations do not keep
a clock net on its clock layers. Neither the M6 adjustment nor the
placement of the tree cells removes every such overflow.

Guides moved onto the clock layers
----------------------------------

Since the cause lies in the router, the top's detail stage now corrects
its result: after the last full global route and the antenna repair, each
guide of a net between tree buffers that runs below the clock layers for
more than one gcell is moved to the lowest clock layer of its direction
(M6 for a horizontal run, M5 for a vertical one), and the layers between
are stacked at both of its end gcells (``lift_clock_guides`` in
flow/txbf/guides.tcl).

A first version moved each run straight up. The release run's detail
stage was run again with it from that run's route_shift.odb (a copy of
the database, six threads, beside the release bars)::

    clock guides lifted: 9 nets, 177.8 um clk_core core_clk scan_clk_buffered804 clknet_leaf_2_clk_qtr clknet_3_0_0_clk_qtr clknet_0_clk_reg ...
    [INFO DRT-0199]   Number of violations = 0.

The stage's other figures were those of the release run (13 far leaves
cut, 20 hold buffers in its repair). R5 on its route.odb, by the layout
review's own measure:

==============================  ==============  ==============
Wire below M5 beyond the        Release run     First version
stubs and leaf pieces (um)      route.odb       route.odb
==============================  ==============  ==============
clknet_3_0_0_clk_qtr            83.5            6.2
clknet_0_clk_reg                65.8            18.7
all clock nets                  188.3           50.7
==============================  ==============  ==============

The pieces left on the two nets lie in the gcell rows that the M6 supply
pairs cover (y = 96.3 to 97.0 and 106.7 to 107.4 um), where a guide on M6
gives the detailed router no room, so it went back to M4. The version in
the flow therefore moves such a run to the nearest row (within two) in
which the supply wires leave room for a double-spaced M6 wire, with an M5
jog at each end: on the same global route it moved 15 of 63 runs so. It
has not yet been routed in detail.
