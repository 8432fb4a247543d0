Partition runs 20 and 21, runs top 13 and 14: clock layers and crossing skew
============================================================================

Release 1.1 missed two of the project's own reports: R5 of the layout
review (47.6 um of the partition's clock wire and 188.5 um of the top's
below the clock layers, beyond the 1 um stubs and 15 um leaf pieces) and
the crossing skew at SS (-60.7 ps against 60, from ``u_clkrst.core_reset_n``
at 515.2 ps to ``u_egress.egr_data[319]`` at 454.5 ps). These four runs
took the causes one by one. All ran with eight threads, in copies of
release 1.1's build folder, from the stage that each change touched.

Off-layer wire was read with the layout review's own measure
(``flow/reports/layout.py``) on each routed database, and every piece was
listed, not only the longest three. Guides were read from the database
(``dbNet getGuides``).

Causes in release 1.1
---------------------

Partition, 47.6 um: ``clknet_4_7_0_core_clk``, a net between tree buffers,
17.5 um on M2 and M3; one leaf piece of 15.6 um on M2
(``clknet_leaf_35_core_clk``, a register 16 um from its buffer); and 14.5
um of pieces of 0.1 to 2.6 um where the detailed router leaves M4 beside a
buffer's pin, outside the pin's own guide cell, rather than above it.

Top, 188.5 um (109.5 on M2, 14.0 on M3, 65.1 on M4):
``clknet_3_3_0_clk_qtr``, a net that drives 14 leaf buffers, had 71.8 um of
guides on M4 after the detail stage, 54.8 um of it routed below M5; five
leaf nets ran straight for 16 to 25 um: a dummy load of the tree builder
28 um from its leaf (``clkload58`` on ``clknet_4_5_0_clk_reg``), a split
half whose registers lay 52 um apart (``clknet_split_22012``), and single
registers 20 to 26 um from their buffer; and the rest were pin-access
pieces as in the partition.

Crossing skew: the top's core_clk registers came 515 ps at SS, the egress's
qtr_clk registers 454 to 498 ps (median 474), with the tree stage's target
at 531.2 ps. The short core_clk tree lands near its estimate, the large
divided trees well before theirs.

Partition run 20: every clock cell held
---------------------------------------

The route stage held every driver of a clock net (357 of 357), not only
those on the clock pin nets, through the legalization after its repairs::

    route legalization: 357 of 357 clock net drivers held
    [INFO GRT-0009] rerouting 12112 nets.

The incremental global route still rerouted a third of the block, and one
net between tree buffers, ``clknet_4_5_0_core_clk``, came out with 13.1 um
of M2 and M3 guides. R5 on ``9_eco.odb``: 40.4 um (that net 10.5 um, the
15.6 um leaf piece, the rest pin-access pieces). ECO after extraction:
core_clk setup +24.7 ps at SS, hold +10.0 ps at FF.

Partition run 21: a full global route after the incremental one
---------------------------------------------------------------

As run 20, and the stage then routes the whole block globally once more.
No net between tree buffers has a guide below M4 in ``7_route.odb``. The
ECO's detailed route ended with 0 violations in six passes and did not
stop with DRT-1231, so the ECO's new recovery (route again on the guides
with every signal wire destroyed) was not exercised. R5 on ``9_eco.odb``:
16.4 um, all of it pieces of 0.1 to 2.64 um beside buffer pins on 13 nets
(the leaf piece of 15.6 um is gone with the new routing)::

    2.64 clknet_5_21__leaf_core_clk   2.62 clknet_5_8__leaf_core_clk (5 pieces)
    2.48 clknet_5_13__leaf_core_clk   1.98 clknet_5_15__leaf_core_clk  ...

``signoff run signoff/txbf_beam.toml -j 5`` on run 21::

    SIGNOFF PASS txbf_beam: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4719.6 wire_length_um=1.7543e+05 power_mw=13.781 period_ns=0.8889 setup_slack_ns=0.029938 hold_slack_ns=0.009044 ...

A first sign-off of run 21 failed lvs with 79,832 cells missing from the
GDS: the copied build folder sat one level deeper than the one it came
from, and the KLayout technology file, which names the LEFs relative to
the DEF's folder, no longer found them. The file was made again and the
GDS with it; a build folder made by the flow itself does not meet this.

Run top 13: tree stage and held clock cells
-------------------------------------------

On release 1.1's partition views, from the tree stage:

- leaf clusters within 15 um and long leaves split at 30 um (run top 11's
  trial), 16 split;
- each dummy load more than 5 um from its buffer moved beside it, 14
  moved;
- the top's core_clk registers aimed 20 ps ahead of the insertion target
  (``core_clk: 14 buffers, -0.6 ps early``, target 531.1 ps);
- every clock cell that no repair resized held through the legalizations
  of the route, shift and detail stages (``legalization: 424 of 427 clock
  cells held`` in the detail stage).

The ECO's far-leaf split at 35 um found nothing to cut. After the ECO's
two rounds: setup +11.7 ps at SS, hold +11.3 ps functional and +10.2 ps
in shift mode at FF. R5 on ``eco.odb``: 86.0 um. One net between tree
buffers, ``clknet_3_5__leaf_clk_half``, had 33.1 um of M1 to M4 guides
after the detail stage (its incremental route rerouted 458 nets), 22.5 um
of it routed below M5; two leaf nets ran straight for 22.8 and 20.0 um (a
split half with registers 52 um apart, and one register 20.5 um from its
buffer); the rest were pin-access pieces.

Crossing skew across the hierarchy on run top 13's sign-off netlist and
SPEF with release 1.1's partition (``make crossing-skew``): every
direction passes at both corners. The top's pair now reads -25.6 ps at FF
(core_clk to qtr_clk, ``u_clkrst.core_reset_n`` to
``u_egress.egr_data[21]``); the worst pairs are inside ``u_beam0``: +51.4
ps core_clk to qtr_clk and -53.9 ps qtr_clk to core_clk at SS. The top's
worst setup path is still the domain reset into the egress (+11.7 ps at
SS): the repair buffers that path only to its margin, so the earlier
launch shortened its buffering instead of adding slack. Its sign-off run
is not counted: it started while the ECO's GDS was being written, and the
copied partition sign-off was put in place after it began (lvs, drc,
levels and record failed for those reasons; setup +11.66 ps and hold
+10.16 ps passed).

Run top 14: a full global route in the detail stage, far-leaf cut at 15 um
--------------------------------------------------------------------------

As run top 13, and the detail stage routes the whole design globally once
more after its incremental route; the ECO cuts leaves with a register more
than 15 um from their buffer (the rule's leaf allowance) in up to three
passes::

    far leaves split in pass 0: 11
    far leaves split in pass 1: 3
    far leaves split in pass 2: 0

No net between tree buffers has guides below M5 after the detail stage or
after the ECO, beyond the fixed clock muxes' pins (``clk_core`` 5.1 um,
``scan_clk_buffered804`` 2.9 um). After the ECO's first round hold fell to
+3.4 ps functional and +1.2 ps in shift mode at FF; the second round
repaired it to +10.1 ps in both, with setup +15.7 ps at SS. R5 on
``eco.odb``: 43.5 um, every piece 2.9 um or shorter and beside a buffer,
mux or partition pin: no leaf piece over 15 um is left.

``signoff run signoff/txbf.toml -j 10`` on run top 14, with release 1.1's
partition sign-off in place (the GDS made again with a technology file of
its own folder)::

    SIGNOFF PASS txbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=3156.6 wire_length_um=3.5628e+05 power_mw=87.355 period_ns=0.8889 setup_slack_ns=0.015733 hold_slack_ns=0.010078 ...

``make crossing-skew`` on it passes in every direction at both corners:
worst -52.3 ps at SS (qtr_clk to core_clk inside ``u_beam0``); the top's
own pair ``u_clkrst.core_reset_n`` to ``u_egress.egr_data[21]`` reads -25.0
ps at FF.

==============================  ===========  ========  ========  ===========  ===========
Figure                          Release 1.1  Run 20    Run 21    Run top 13   Run top 14
==============================  ===========  ========  ========  ===========  ===========
R5 partition (um)               47.6         40.4      16.4
R5 top (um)                     188.5                            86.0         43.5
trunk nets with low guides      1 and 1      1         0         1            0
setup at SS, ECO report (ps)    28.7, 12.6   24.7      29.9      11.7         15.7
hold at FF, ECO report (ps)     10.1, 9.8    10.0      10.4      10.2         10.1
==============================  ===========  ========  ========  ===========  ===========

The remaining R5 wire at both levels is pin access: the detailed router
reaches a buffer's pin through M2 or M3 (and M4 at the top) for 1 to 2.9
um outside the pin's guide cell. Neither the guides nor the flow's
settings reach that choice.
