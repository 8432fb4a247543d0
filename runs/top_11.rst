Run top 11: smaller leaf clusters (tree stage trial)
====================================================

The layout review's R5 counts every straight piece over 15 um that a leaf
net runs below the top's clock layers (M5 to M7). In run top 10 the tree
builder's clusters, kept within 25 um, gave leaf nets with their registers
spread over 30 to 54 um (half-perimeter), and at global route 289 um of
leaf wire lay in such pieces, on 10 nets (longest 45.8 um on M2,
``clknet_leaf_71_clk_qtr``). The ECO's far-leaf split, which cuts at 35 um
from the buffer, and the tree stage's long-leaf split at 60 um left the
rest: 97.1 um on 5 leaf nets after the ECO. Three of those drive a dummy
load of the tree builder besides their registers, and two are halves of an
earlier split, whose sinks lay 52 um apart because the split takes the
second half in one coordinate alone.

Run top 11 builds the tree stage again on run top 10's placement with the
clusters kept within 15 um and the long-leaf split at 30 um, and takes it
through the route and detail stages (four threads, no ECO, no sign-off).

=========================================  ==============  ===========
Figure                                     Run top 10      Run top 11
=========================================  ==============  ===========
leaf buffers from the tree builder         87 + 100        94 + 105
long leaves split                          4               16
hold buffers of the tree stage             1,438           1,463
half_clk skew at SS after the tree         61.5 ps         64.0 ps
setup at SS after the route stage          -2.46 ps        0.00 ps
hold at FF after the detail stage's repair 11.44 ps        15.00 ps
detailed-route violations                  0               0
leaf wire in pieces over 15 um, routed     289.0 um        84.9 um
trunk wire off M5 to M7, routed            82.7 um         116.8 um
=========================================  ==============  ===========

The routed figures are the layout review's measure on ``route.odb``, before
the ECO. The trunk wire comes from incremental global routes after the
stages' legalizations, which route a trunk net whose buffer moved on the
signal layers (partition run 19). Four leaf nets keep pieces of 18 to
23 um, among them two split halves of reg_clk registers, so R5 would not
close at the top with these settings either. They were committed with a
global route after the detail stage's last incremental route (commit
b86c2ab) and taken out again before release 1.1 (commit 16fb02f), since
neither has been through the top's ECO or sign-off, and the partition's
ECO failed in the first try of that release after the same extra global
route (partition run 19's record).

Run top 12, a second trial, keeps the 15 um clusters and splits each leaf
again and again at the median of its longer side until its registers
(the tree builder's dummy loads left out) span at most 25 um,
half-perimeter. 22 leaves were split. Through the route and detail stages
(four threads, no ECO) it left 62.7 um of leaf wire in pieces over 15 um,
on three reg_clk nets of the tree builder's fourth level that drive
registers in rows of about 22 um (``clknet_4_4_0_clk_reg``, 22.3 um on M2),
and 67.0 um of trunk wire off the clock layers. reg_clk skew at SS rose
from 31.3 to 46.4 ps, and hold at FF after the detail stage's repair fell
to 2.05 ps (15.00 in run top 11). It is not in the flow either.
