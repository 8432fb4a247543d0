Top level, run 8: clocks across the hierarchy, grid rows, shift hold, ECO
=========================================================================

Run top 6 left the top open on IR drop, clock slew, one setup path and
shift-mode hold, and the reports across the hierarchy missed flat hold,
crossing skew and qtr_clk skew. Run 8 fixes each at its cause, on partition
run 11's views (partition run 12, built beside it, changes only the
partition's inside), and ends with the scripted ECO on the routed database.
Commands: ``make top-final top-eco`` with the partition's views, then
``signoff run signoff/txbf.toml --record`` on the ECO database.

IR drop
-------

The partitions' macro grid has a 1 um halo, so the top's M5 straps stop
1 um short of each partition, and the rows in that band got no strap via
over the partitions' width. Their rails were fed from their far ends, and
cells there dropped 4.35% on VDD (the red lines in ``top_6_drop_vdd.png``).
The tap stage now cuts the rows within 1.08 um (four rows) above and below
every macro. The halo stays, so the pin edge keeps its routing room. Sign-off
read 0.51% on VDD and 1.27% on VSS (``top_drop_vdd.png``, made by ``make
drop-map`` from the sign-off run of the ECO database).

Sign-off draws each partition copy's own-run power as the current of one
instance (13.84 mW in partition run 12), which its voltage table places at
the copy's centre, and each SRAM's 1.2 mW.

Clocks across the hierarchy
---------------------------

The insertion target is the later of the top trees' mean and the latest
arrival at a partition's registers through its branch (run 7's rule), now
with the views' mean of ``min_clock_tree_path`` and ``max_clock_tree_path``:
529.9 ps at SS after the tree. A delay chain ends within half a buffer of
its due time, which spread a copy's pins by 13.6 to 13.8 ps after the tree.
The buffer beside each pin and the one ahead of it are sized to the copy's
median, after the tree and again on the global route::

    u_beam0 pins at the slow corner: spread 13.8 ps before trim, 1.6 after
    u_beam0 pins at the slow corner: spread 8.2 ps before trim, 1.5 after   (global route)

On the global route the top's registers beside the partitions (935,
found through the logic from the partitions' pins) spanned 519.7 to 612.9
ps, and the partitions' registers sat at 546.8 ps, so every pin got one more
buffer to bring them to the middle. In shift mode the stage on the global
route holds both corners (shift mode has no generated clock): the copies'
pins were 4 to 10 ps apart, so no chain buffer was added, and it repaired
shift hold with 10 ps in hand (350 buffers).

The pin spread on the flow's extraction (``make pin-spread
FLAT_SOURCE=flow``), against 20 ps:

==============  ===========  ===========
Mode, corner    Run top 6    Run top 8
==============  ===========  ===========
func, SS        21.0-21.8    2.1-10.0
func, FF        16.5-18.7    8.6-14.1
shift, SS       38.8-39.5    8.5-16.3
shift, FF       14.7-14.9    3.9-6.3
==============  ===========  ===========

Clock slew
----------

The register block's 16 reg_clk leaf buffers stood in one column at x = 97
to 102 um, up to 44 um from their registers. After the tree every buffer
that drives registers alone is moved to the median of its loads if it is
more than 5 um from it (25 moved), and the tree is legalized. The reg_clk
pins now reach 38.5 ps at most at TT. Seven pins stay over the 60 ps limit:
``u_combine.north[2][16]`` at 93.3 ps, on ``clknet_3_0__leaf_clk_half``, a
net of the tree itself and not a leaf cluster, whose BUFx12 drives 17
registers spread over 36 by 68 um, and two scatter and four egress pins at
79 to 80 ps. That miss stays open.

Setup and the domain reset
--------------------------

Run 6 missed setup by 12.0 ps from ``u_clkrst.core_reset_n`` into the
egress, where the launching core tree stood 75 ps after the capturing
qtr_clk leaf. With one insertion target the two now arrive together, and
the routed database missed by 3.9 ps on the same class of path
(``egr_data[66]``), which the ECO mends by sizing. The reset tree was not
rebuilt and the RTL was not changed for it.

R5
--

The scan clock's nets from its port to the clock muxes are typed as clock
nets before global route, which keeps them on M5 to M7; with the type the
net from the port buffer took M5 and M6 in global route, and M2 and M3
without it.

ECO
---

The top ECO of run 6 broke in detailed routing because it extracted
parasitics in the same session before the router ran: extraction re-encodes
every routed wire and drops the router's patches, and the router then read
594 broken nets (``checkConnectivity break, net scan_in[35]``). The stage
(``flow/txbf/eco.tcl``, ``make top-eco``) now repairs setup by sizing at
SS, functional hold at FF, and shift hold at SS and FF, each in a session of
its own, routes what they changed, and extracts only after the database and
DEF are written.

Hold buffers
------------

The hold-classes report sorts every hold buffer by the endpoints its
output reaches (run top 6 on its routed netlist and SPEF, run top 8 on the
sign-off netlist and SPEF after the ECO):

==========================  ===========  ===========
Class (alone / shared)      Run top 6    Run top 8
==========================  ===========  ===========
top ports                   27 / 25      42 / 63
partition pins              20 / 71      4 / 0
SRAM pins                   1,505 / 650  1,474 / 768
shift-mode clock chains     21 / 0       23 / 0
register to register        1,801 / 746  2,529 / 831
total                       4,120        4,903
share of the top's cells    18.9%        21.6%
==========================  ===========  ===========

The pads on the partitions' pins nearly vanished with the crossings
aligned. The SRAM class stays, since the model asks for about 50 ps of hold
at every input, and the register-to-register class grew: the stage on the
global route repaired shift hold at both corners with 10 ps in hand (350
buffers), and the shift stage after the tree pads every scan hop first
(2,668 buffers), ahead of functional hold (1,501). Fixing this class at its
cause (shift hold repaired after, not ahead of, functional hold, and the top
trees' 85 to 122 ps of skew) is left open.

Sign-off
--------

A first sign-off of the routed database before the ECO (``--only`` the
physical and timing checks) read setup -3.9 ps at SS on ``egr_data[66]``
and found the IR drop passing, so the ``txbf:ir`` and ``txbf:slack`` rows
were removed. The ECO sized 7 cells for setup, added 1 functional and 35
shift-mode hold buffers, and routed 211 nets again to 0 violations (about 35
minutes at eight threads). The whole run on the ECO database::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 8 shorts: coefficients[146] to net2329, coefficients[157] to net2191, ...
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL txbf (not signed off): 26 passed; failed: lvs; open: macros, clocks

``macros`` is open because the top was placed and routed on partition run
11's abstract and signed off with run 12's; their obstruction shapes differ.
Fourteen of the top's nets from the south pins (``scan_in``, ``scan_out``,
``csr_rdata``) run on M2 to M5 inside the south partitions' margin, where
run 11's abstract has no obstruction. The router's checker read that
abstract and passed; the GDS holds run 12's layout, and the 8 shorts most
likely run through it. Both rows now stand in the pending list with that
cause, and the run was repeated with ``--record`` (40 minutes at -j 14)::

    OPEN  lvs          6 of 7 items passed
    SIGNOFF OPEN txbf (not signed off): 26 passed; open: macros, lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===========================  ===========================
Figure                      Run top 6                    Run top 8 (ECO)
==========================  ===========================  ===========================
setup, SS                   -12.0 ps                     +8.3 ps
hold, func FF               +7.3 ps                      +12.0 ps
hold, shift SS / FF         -9.3 / -4.4 ps               +16.2 / +6.1 ps
clock slew, TT              81.6 ps on 27 pins           93.3 ps on 7 pins
IR drop VDD / VSS           4.35% / 2.26%                0.51% / 1.27%
pin spread (worst copy)     39.5 ps (shift, SS)          16.3 ps (shift, SS)
flat hold                   -33.4 ps, 3,270 endpoints    -5.7 ps, 22 endpoints
crossing skew               +81.8 ps                     -52.3 ps
skew from the pins          117.9 ps (qtr_clk)           122.3 ps (half_clk, SRAM)
R5, wire off the layers     2,488 um, 77.1 um longest    530.4 um, 35.4 um longest
router violations, DRC      0, pass                      0, pass
LVS                         pass                         8 shorts
routed cells                21,838                       22,723
power                       87.0 mW                      87.5 mW
==========================  ===========================  ===========================

The R5 figures of run top 6 were measured with the rule as it then stood,
without the leaf allowance.
