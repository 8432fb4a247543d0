Beam partition, run 8: ECO for hold and slew
============================================

Run 8 is an ECO on the routed database of run 7 (``make beam-eco``, from
``flow/scripts/eco.tcl`` with its settings in ``flow/txbf_beam/eco.tcl``). It
reads ``8_final.odb`` with the extracted ``final.spef`` at both corners,
removes the fill, repairs slew with a 10% margin and hold with a 10 ps margin
and scan_en free, legalizes only the new cells, routes again the nets whose
pins changed, fills, and writes ``9_eco.odb``, ``eco.def``, ``eco.v``,
``eco.spef`` and ``eco.gds``. No cell of run 7 was resized or moved::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    [INFO RSZ-0046] Found 410 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 439 hold buffers.
    eco cells: 442 added, 0 resized, 0 moved

New cells have no wire in the SPEF, so repair sees them on the wire load
model (EST-0027) and reads hold at +10.0 ps after its last buffer.

The first route, with only the 838 changed nets unrouted, went from 600
violations to 51 and then stopped in its third pass::

    [ERROR DRT-1231] Pin four.u_collect.pair\[128\]$_DFFE_PP_/SI does not have access point

The script now keeps a site free on each side of every new cell during
legalization, and also unroutes the nets of the cells beside a new one
(clock nets excepted), 2214 nets in all. That route took six passes and
about 21 minutes::

    [INFO DRT-0199]   Number of violations = 2622.
    [INFO DRT-0199]   Number of violations = 159.
    [INFO DRT-0199]   Number of violations = 93.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Timing after extraction (rcx_patterns.rules), with scan held by the SDC::

    core_clk slow setup worst 7.9 ps, total 0.0 ps, hold worst 29.5 ps, total 0.0 ps
    half_clk slow setup worst 24.4 ps, total 0.0 ps, hold worst 26.6 ps, total 0.0 ps
    qtr_clk slow setup worst 176.9 ps, total 0.0 ps, hold worst 26.4 ps, total 0.0 ps
    core_clk fast setup worst 140.3 ps, total 0.0 ps, hold worst 10.0 ps, total 0.0 ps
    half_clk fast setup worst 154.4 ps, total 0.0 ps, hold worst 9.2 ps, total 0.0 ps
    qtr_clk fast setup worst 249.9 ps, total 0.0 ps, hold worst 7.7 ps, total 0.0 ps

Hold is mended at both corners and setup held. Slew is not: 11 pins are
still over 0.32 ns, worst ``_45719_/A`` at 334 ps, against 47 pins and
376 ps before. The split of the overloaded net was sized without the wire of
its new nets, which the wire load model leaves out.

==================  ==============  ==================
figure              routed (7)      ECO (8)
==================  ==============  ==================
core_clk WNS, SS    +8.2 ps         +7.9 ps
half_clk WNS, SS    +43.4 ps        +24.4 ps
qtr_clk WNS, SS     +187.7 ps       +176.9 ps
hold WNS, FF        -4.0 ps         +7.7 ps
slew over limit     47 pins         11 pins
worst slew          376 ps          334 ps
placed cells        35,669          36,111
cell area           4,576 um2       4,609 um2
utilization         58.31%          58.73%
router DRC          0               0
==================  ==============  ==================

Since slew still fails, ``signoff/txbf_beam.toml`` still names
``8_final.odb`` and ``final.gds``, and no sign-off has run on the ECO's
outputs. Not checked: hold at TT, the ECO's GDS against the deck, and a
second slew round with the new nets' parasitics estimated from their routes.
