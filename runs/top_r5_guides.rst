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
jog at each end: on the same global route it moved 15 of 63 runs so.

Run top 21: the version in the flow
-----------------------------------

Commit e7660bc was cloned and ``make signoff`` run on a copy of the
release run's build folder (build products of the release run, so not a
clean build and not a release). The inputs of every stage before the
top's detail stage were unchanged, so make redid the top from the detail
stage on, and the partition's views were written again byte for byte.
The detail stage, eight threads, 08:19 to 08:57 (detail.log)::

    far leaves split in pass 0: 13
    [INFO RSZ-0032] Inserted 20 hold buffers.
    clock guides lifted: 50 runs of 9 nets, 177.8 um, 8 of them to a band beside their own: clk_core core_clk scan_clk_buffered804 clknet_leaf_2_clk_qtr clknet_3_0_0_clk_qtr clknet_0_clk_reg ...
    [INFO DRT-0199]   Number of violations = 0.

R5 on its route.odb, by the layout review's own measure: 27.2 um below
M5 beyond the stubs and leaf pieces (release run 188.3 um, first version
50.7 um, release 1.2 26.8 um), the longest piece 2.93 um
(u_beam2_qtr_clk_branch1900 on M3), and clknet_0_clk_reg keeps 1.4 um,
clknet_3_0_0_clk_qtr none. What is left is pin access, as in release 1.2.

The run then went through the ECO's two rounds (0 router violations,
setup at SS +64.0 ps on the ECO's extraction), both sign-offs and the
reports (10:26, ``make signoff`` exit status 2)::

    SIGNOFF PASS txbf_beam: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL txbf (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
        fail slew/func/TT: 60.068 ps (at most 60), u_combine.out_data[62]$_DFF_P_/CLK; 2 of 3106 pins over
    PASS flat hold slack: worst +1.6 ps at shift FF scan_clk, u_beam2/four.u_collect.pair[198]$_DFFE_PP_/QN to ...
    FAIL R5 txbf: 476 clock nets, 8119.8 um of wire, 35.3 um off M5-M6-M7 beyond the stubs and leaf pieces, longest _13616_ 4.32 um on M4 ...
    failed: txbf layout-review

(lock is not applicable there, since the clone has no locked files beside
it.) The routed top's R5 fell from 188.3 to 35.3 um, no net between tree
buffers keeps a run below the clock layers, and the longest piece is 4.32
um at a pin. The lift cost nothing in timing: setup at SS +64.0 ps, hold
at FF +7.0 ps, 1,091 hold buffers, 87.32 mW. It did cost the clock slew:
the leaf clknet_leaf_22_clk_half (a BUFx8 with 17 sinks over 16 um beside
the first scatter SRAM) reads 60.068 ps at TT against the limit of 60 ps,
where the release run read 59.999 ps. The leaf had no margin in release
1.3 either, so the next step is slew margin on the clock leaves in the
ECO (a larger driver or a split for a leaf above about 55 ps at TT),
before the lift goes into a release.

==============================  ==============  ==============
Figure                          Release 1.3     Run top 21
==============================  ==============  ==============
R5, top                         188.3 um        35.3 um
top clock slew at TT            59.999 ps       60.068 ps (FAIL)
top setup at SS / hold at FF    +63.0 / +7.1    +64.0 / +7.0 ps
hold buffers at the top         1,107           1,091
flat hold, worst                +0.6 ps         +1.6 ps
chip power                      87.33 mW        87.32 mW
==============================  ==============  ==============
