Top level, run 5: clock tree, routing and GDS
=============================================

Run 5 takes the top from placement to GDS on the views of the routed
partition (run txbf_beam 9), with the stages ``top-cts`` (tree, delay
chains, setup at SS), ``cts_hold`` (hold at FF), ``top-route`` (global
route, setup at SS), ``detail`` (hold at FF, antennas, detailed route) and
``top-final`` (fill, outputs, extraction, GDS).

Trial trees
-----------

The first trees were built on the early views, written from the placed
partition. Their clock pins carry the whole unbuffered clock net (952 fF on
core_clk), and the tree builder put the four partitions on a macro tree and
balanced it against the top's 40 core_clk registers::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 78 delay buffers

The partitions' pins then saw core_clk at about 1.9 ns. The flow now takes
the partition pins and the SRAM clock pins off before the tree and builds
the branches to the partitions itself.

With the dividers on the core tree, half_clk and qtr_clk started one core
tree later than core_clk. The two divider registers are now clocked from
the core_clk mux's own net and stay out of the scan chains: in a chain they
were 375 ps ahead of their neighbours, and hold repair stalled on their
scan inputs::

    ... | +0.9% | -295.734 | -95249.219 | u_clkrst.sequence_fill[6]$_SDFF_PN0_/SI

The top's registers are mostly on half_clk (1,345) and qtr_clk (1,550), and
core_clk has 40, so the chains go ahead of the core tree, 13 to 16 buffers
of BUFx4 at SS.

With both corners loaded, the fast corner's hold repair saw the divided
clocks with the slow corner's latency up to the dividers and padded every
core-to-divided path. In one session at the slow corner alone, setup before
repair was -4.7 ps, and in one at the fast corner alone hold was -48 ps, at
the SRAM inputs only. The flow now repairs setup at SS and hold at FF in
separate sessions.

A divided clock's root was late by the divider's clock-to-output and the
wires from the divider through its gates to the mux (207 ps at SS for
qtr_clk, 78 ps of it in one NAND2x1). The dividers, the gates after them and
the muxes are now placed together one size up, and each mux drives a single
BUFx12. That moved the half_clk root from 372 to 334 ps and the qtr_clk root
from 350 to 296 ps at SS, and the partition pins from about 445 to about
410 ps.

Tree and routing
----------------

After the tree, at SS with the slow corner alone, the top's registers had
core_clk at 99.5 to 531.7 ps (the low end is the dividers), half_clk at
494.3 to 543.5 ps and qtr_clk at 491.9 to 549.5 ps, and the partition pins
399 to 421 ps, each copy's three within 13 ps. Setup was -80.5 ps before
repair and met after it. Hold at FF, alone, needed 3,519 buffers on 2,311
endpoints, and 311 more on 253 endpoints after global route::

    [INFO RSZ-0046] Found 2311 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3519 hold buffers.

Most of them pad the paths from the top's registers into the partitions.
The partition's own tree adds about 203 ps at SS behind its pins, so its
registers see the clock about 100 ps after the top's, where the plan wants
them together. The divided clocks' roots are the cause: even beside the
muxes, the divider and its gates take 200 ps at SS, so the pins cannot be
earlier than about 400 ps. The partitions' core_clk registers then sit
near 613 ps from the core_clk pin, over the 600 ps limit.

Global route had no overflow on M2 to M7. The first detailed route had 13
to 21 markers from its fourth pass on and was still going after 18 passes.
All of them lie on the south edge of the two north partitions (y = 163.5 um),
between signal wires that reach the partition pins on M5 and M6 and the ends
of the top's VDD straps, which stop at the partition's outline::

    violation type: Metal Spacing
        srcs: net:beam_data\[59\] net:VDD
        bbox = (157.5840, 163.5240) - (157.6080, 163.5250) on Layer M5
    violation type: Lef58SpacingEndOfLine
        srcs: net:beam_data\[59\] net:VDD

The router now stops after 12 passes, and this run ended with 6. The fix
is in the grid: the top's M5 and M6 straps must stop short of the
partitions' pin edge by a few tracks, which means a new grid, placement and
tree.

Fill, GDS and checks
--------------------

``top-final`` filled the rows, wrote the database, DEF, netlist and SPEF,
and streamed the GDS with the partition's (``final.gds``, 90 MB). The
flow's own extracted report holds both corners in one session and mixes the
divided clocks' latency (setup -138.9 ps, hold -135.8 ps), so it is not
used. ``signoff run signoff/txbf.toml`` was started on it and stopped
unfinished at the landing. Of the checks it had finished, these failed::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _20880_/B 0.3761 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    FAIL  slack        35 of 39 items passed
            fail setup/func/SS: -0.026231 ns (at least 0), u_clkrst.core_reset_n$_SDFFE_PP0P_/QN
            to u_egress.egr_data[261]$_SDFF_PN0_/D; 12 of 7337 endpoints miss
            fail hold/shift/SS: -0.23579 ns (at least 0), scan_in[0] to u_clkrst.core_reset_n$_SDFFE_PP0P_/SI;
            115 of 7375 endpoints miss

    FAIL  clocks       17 of 19 items passed
            fail slew/func/TT: 154.62 ps (at most 60), u_combine.south[0][5]$_DFF_P_/CLK; 33 of 3105 pins over
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M5: 5 in .../routing/violations.txt: VDD and beam_data[29] at 114.510 163.452 um, ...
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: VDD and beam_data[59] at 157.596 163.614 um

and lock, design, bench, placement, coverage, size, grid, structure, equiv,
parasitics, corners, crossings, macros, gatesim, exceptions, constrained,
power and sdc passed. drc, lvs, ir, rtl and mutants had not finished then.
A second whole run on the same database (``-j 6``, 58 minutes, most of it in
drc) finished with 23 checks passed and routing, drc, slack, clocks,
electrical, levels and record failed::

    FAIL  drc          3 of 4 items passed, 3478 s
            fail rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (146.77, 163.48) in txbf,
            (146.76, 163.48) in txbf; stock blocks have none
    FAIL  levels       0 of 1 items passed
            fail txbf_beam: build/signoff/txbf_beam/report.json says FAIL
    SIGNOFF FAIL txbf (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical, levels, record

The two drc markers are at the same pin edge as the router's. lvs, ir, rtl
and mutants passed, and the record failed only because that run was not
made with ``--record``. Functional hold
passes at every corner. The shift-mode hold misses sit at the clock root,
where in shift mode the core_clk chain that matches the divider no longer
has a divider to match.

The project's reports ran flat on the flows' netlists and SPEF
(``FLAT_SOURCE=flow``), one corner a session: setup -26.2 ps at SS, as the
top's sign-off; hold -221.9 ps in shift mode on 4,649 endpoints inside the
partitions, whose three pins see scan_clk up to about 200 ps apart in that
mode; crossing skew +78.5 ps at SS from the top's core_clk registers into
the partitions; skew 103.9 and 124.0 ps on half_clk and qtr_clk at SS.
Insertion passes (570.7 ps at most on core_clk). The top's 21,214 cells
hold 0.91% SLVT. The layout review finds a quarter of the top's clock wire
below M5 (2,459 of 9,990 um beyond 1 um of a pin, longest 48.2 um on M4),
and no global-route overflow at the ten SRAMs' pin faces (R7).

==========================  ==========================
figure                      run 5
==========================  ==========================
setup WNS, SS               -26.2 ps (12 endpoints)
hold WNS, FF, func          met
hold WNS, SS, shift         -235.8 ps (115 endpoints)
global-route overflow       0
router markers              6
cells (own, routed)         21,214
pins over slew              4, worst 0.376 ns
==========================  ==========================
