Release 1.3, fourth try: make signoff from a clean checkout of 546e6c6, resumed at 00eb119
=========================================================================================

The third try (commit c9c0d60, runs/release_1_3_try.rst) signed off at both
levels but failed two of the project's reports: flat shift-mode hold at FF
(-4.6 ps inside partition copy u_beam2) and R5 at the top (103.9 um). Two
changes answer them, and a third adds a figure to the hand-off:

- Shift-mode trim (commit e39bad4). The shift stage on the global route
  had balanced each clock mux's scan input by the mean lateness of its pin
  over the four copies at the worse corner, SS, and left u_beam2's
  core_clk pin 8.2 ps ahead of its half_clk pin at FF. Each of the three
  scan inputs now gets one trim cell, and the three cells are sized in
  turn, among BUFx2 to BUFx16f and HB1xp67 to HB4xp67, to the least spread
  of any copy's three pins at either corner.
- Far-leaf cut in the detail stage (e39bad4, 00eb119). The cut ran in the
  ECO's first step on the routed top, so that each copy of a leaf buffer
  joined a trunk net that only the ECO's incremental route then routed
  again. It now runs in the detail stage, ahead of the hold repair and the
  last full global route; the ECO's step stays for any leaf left.
- The hand-off read-back gives the worst hold from a data input (546e6c6).

The run::

    git clone /work/main repo (546e6c6), build a link to an empty cache folder
    env -u HOME make signoff      # 19:19:46 to 21:46:11, exit status 2

The partition flow and its sign-off ran in full (SIGNOFF PASS, 27 checks).
The top's detail stage stopped in the far-leaf cut::

    [ERROR EST-0104] inconsistent parasitics state
    Error: detail.tcl, 35 EST-0104

insert_buffer stops so when a group's pins were moved by hand on estimated
parasitics; the tree stage estimates again after such moves, and the ECO
reads extracted ones. Commit 00eb119 estimates again after each move in
the detail stage. The checkout was then moved to 00eb119 and ``make
signoff`` run again on the same build, from 21:49 to the end of the
reports at about 23:58. The stages before the detail stage, and the
partition, were not redone, since their inputs had not changed; the
partition's sign-off ran again (SIGNOFF PASS, 27 checks). A build resumed so is not a clean build, so this run cannot
be release 1.3 whatever its figures.

The shift stage's trim, from its log (route_shift.log)::

    pin spread in shift mode before the trim: 43.7 ps at the worst copy and corner
    trim round 0: clk_core_scan_trim4248 as BUFx4_ASAP7_75t_L, pin spread 43.7 ps
    trim round 0: clk_half_scan_trim4249 as BUFx6f_ASAP7_75t_L, pin spread 35.9 ps
    trim round 0: clk_qtr_scan_trim4250 as HB4xp67_ASAP7_75t_L, pin spread 14.3 ps
    trim round 1: clk_core_scan_trim4248 as BUFx4_ASAP7_75t_L, pin spread 14.3 ps
    trim round 1: clk_half_scan_trim4249 as BUFx8_ASAP7_75t_L, pin spread 11.2 ps
    trim round 1: clk_qtr_scan_trim4250 as HB4xp67_ASAP7_75t_L, pin spread 11.2 ps
    u_beam2 fast  core_clk 271.2  half_clk 277.2  qtr_clk 279.7 ps at the pins in shift mode

The detail stage's cut (detail.log)::

    far leaves split in pass 0: 13
    far leaves split in pass 1: 0

and the ECO's first step then found none (``far leaves split in pass 0:
0``). The three qtr_clk leaves that were cut (clknet_leaf_35, 45 and 47)
hang under clknet_3_3_0_clk_qtr. The third try's R5 net,
clknet_3_0_0_clk_qtr, drives none of them: it drives 22 leaf buffers and
one SRAM leaf copy, several of them just south of the SRAM row. In this
run's routed database (route.odb, after the detail stage's full global
route) that net holds 118.0 um of M4 guides beside 95.2 um on M5 and 5.1
um on M6, so the global route itself keeps its east-west runs below the
clock layers; the cause in the router was not found.

Hold buffers inserted by stage (RSZ-0032 lines of the logs):

=======================================  ===============  ===========
Stage                                    Run top 19      This run
=======================================  ===============  ===========
tree, shift mode (cts_shift)             592              592
tree, functional (cts_hold)              0                0
global route, shift mode (route_shift)   370              370
detail stage, functional                 1                20
ECO round 1, functional and shift        17 + 90          27 + 104
ECO round 2, functional and shift        14 + 13          0 + 0
=======================================  ===============  ===========

Sign-off
--------

From the second ``make signoff``'s log, notes left out::

    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=15148 ... cell_area_um2=2934.9 wire_length_um=3.5389e+05 power_mw=87.326
             period_ns=0.8889 setup_slack_ns=0.0636 hold_slack_ns=0.007128 ...

The top's report.json gives hold at FF of +7.1 ps in both modes, shift-mode
hold at SS of +12.4 ps, and macro_power_mw 82.195, so the top's own share
is 5.13 mW.

================================================  ================  ================  ================
Figure                                            Release 1.2       Third try         This run
================================================  ================  ================  ================
top setup at SS, sign-off                         +9.8 ps           +59.5 ps          +63.6 ps
top hold at FF, sign-off (worst of both modes)    +10.3 ps          +7.1 ps           +7.1 ps
partition setup at SS / hold at FF                +29.9 / +9.0 ps   +29.9 / +9.0 ps   +29.9 / +9.0 ps
hold buffers at the top (hold classes report)     4,645 of 22,572   1,123 of 19,149   1,139 of 19,167
top cell area                                     3,182.8 um2       2,933 um2         2,934.9 um2
chip power at the workload (top's own share)      87.39 (5.26) mW   87.33 (5.13) mW   87.33 (5.13) mW
crossing skew, worst pair                         -41.3 ps          +40.8 ps          +41.6 ps
skew at SS, worst clock                           72.8 ps           75.6 ps           73.4 ps (qtr_clk)
SLVT share, top                                   1.41%             1.14%             1.14%
flat setup at SS                                  +9.8 ps           +30.0 ps          +30.0 ps
flat hold, worst                                  +6.6 ps           -4.6 ps (FAIL)    -4.1 ps (FAIL)
R5 clock wire below the clock layers, top         26.8 um           103.9 um (FAIL)   187.2 um (FAIL)
R5, partition                                     16.4 um           16.4 um (FAIL)    16.4 um (FAIL)
================================================  ================  ================  ================

The hold classes report counts 1,139 hold buffers among the top's 19,167
cells (5.9%), 1,113 of them ``hold*`` and 26 the chain cells at the clock
muxes: alone and shared, 19 + 3 at the top ports, 0 + 1 at partition
pins, 313 + 135 at SRAM pins, 26 + 0 at the clock muxes and 642 + 139
register to register, 139 in several classes (runs/release_1_3_try4/
hold_classes.txt). The crossing skew, skew and insertion, pin spread, SLVT
share and utilization, R7, the hold classes and the port arrivals passed,
as did the four-state run and the scan shift simulations (txbf_beam and
txbf_beam_place 8 chains, 710 cycles; txbf 6 chains, 901 cycles). The
second ``make signoff`` ended with::

    failed: flat-timing layout-review

What failed
-----------

Flat timing (runs/release_1_3_try4/flat_timing.txt)::

    FAIL flat hold slack: worst -4.1 ps at shift FF scan_clk,
      u_beam2/four.u_collect.pair[198]$_DFFE_PP_/QN to
      u_beam2/four.u_collect.out_data[198]$_SDFF_PN0_/D, 180 failing endpoints

The same path as in the third try, 0.5 ps better, with 180 endpoints in
place of 243. The trim left every copy's pins within 11.2 ps at both
corners on the global route's estimate, but on the sign-off extraction
core_clk is the earliest pin of every copy in shift mode at both corners
(runs/release_1_3_try4/pin_spread.txt): at FF u_beam2 reads 246.8, 253.0
and 259.7 ps at its core_clk, half_clk and qtr_clk pins, so its core_clk
to half_clk registers lose 6.2 ps against the partition's own timing, in
which the three pins are one clock (shift-mode hold +9.0 ps). Flat timing
reads such paths about 4 to 5 ps worse than the partition alone besides.
A symmetric spread does not tell the direction that costs hold: the
partition's shift-mode margin lies on paths from core_clk into the
divided clocks, so the trim must keep core_clk no earlier than the divided
pins at FF on extracted parasitics, or the partition must keep margin for
the pin skew in shift mode as its functional constraints do.

Layout review R5 at the top (runs/release_1_3_try4/layout_review.txt)::

    FAIL R5 txbf: 476 clock nets, 8115.2 um of wire, 187.2 um off M5-M6-M7 beyond the
      stubs and leaf pieces, longest clknet_0_clk_reg 21.96 um on M4 at (78.89, 87.56);
      clknet_3_0_0_clk_qtr 13.90 um on M4 at (30.00, 93.47); clknet_0_clk_reg 10.46 um
      on M4 at (62.18, 112.14)

Cutting the far leaves ahead of the full global route did not change
clknet_3_0_0_clk_qtr, which keeps the third try's pieces, and the reg_clk
root net clknet_0_clk_reg now also runs on M4 beside the SRAM row. Both
nets are trunk nets near the row of SRAMs (y = 95.04 um), and the first
was read as M4 guides in the detail stage's own full global route (above),
so the cause is in the global route there; it was not traced further.

``make handoff`` was started on this build after the sign-off, to try the
read-back's new input-hold line. The partition's read-back reports carry
it, for example at SS in functional mode::

    worst setup slack 29.938 ps
    worst hold slack 31.402 ps
    worst hold slack from an input 50.468 ps at scan_in[7]

``make handoff`` then built and read back every view of both levels and
wrote its manifest without an error (about 23:48 to 00:13, beside the reports). The read-back's worst
slacks equal the sign-off run's within 0.001 ps at every level, corner and
mode (top, functional: setup 63.600, 285.643 and 329.435 ps, hold 22.514,
14.228 and 7.128 ps at SS, TT and FF). The worst hold from a data input
at the top, from the same reports:

======  ==============================  ==============================
Corner  Functional mode                 Shift mode
======  ==============================  ==============================
SS      +22.5 ps (``div_sync``)         +12.4 ps (``div_sync``)
TT      +16.8 ps (``div_sync``)         +12.4 ps (``div_sync``)
FF      +9.8 ps (``div_sync``)          +8.0 ps (``ing_data[49]``)
======  ==============================  ==============================
