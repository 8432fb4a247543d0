Beam partition, run 12: hold budget for the pin skew
====================================================

Flat timing of run top 6 on partition run 11 found hold misses of up to
33.4 ps inside the partitions, between core_clk and divided-clock
registers, although each level passed hold alone. The partition times the
crossings between its three clocks with its pins in step, while the top
delivered the three pins of a copy 10 to 40 ps apart once extracted. Run 12
carries the pin-skew budget of the specification (section Clock trees, 20 ps
between a copy's pins at SS and FF) into the partition.

Change
------

The functional constraints give every path between two of core_clk,
half_clk and qtr_clk 30 ps of hold uncertainty, the 10 ps of the clocks
plus the budget. The flow times the shift paths in the functional
constraints with scan_en left free, so the scan hops between clocks are
padded as well. The shift constraints put one clock on all three pins and
cannot state the budget, which flat timing checks instead. Everything from
the floorplan on was rebuilt (the constraints are an input of every stage),
and placement came out as in run 11 (34,656 cells, 56.72%).

On run 11's ECO database the new constraints left 343 endpoints short at FF,
worst -10.1 ps, all crossings (``four.u_collect.pair[210]`` to
``out_data[210]``, core_clk to half_clk). The tree stage repaired them::

    [INFO RSZ-0032] Inserted 2466 hold buffers.
    cells 37722, cell area 4724.33 um2, utilization 60.20%

The first ECO (setup margin 10 ps) reached +10.7 ps by sizing, and its own
extraction then read half_clk at -9.3 ps on two endpoints, the rst_n fanout
into ``four.u_collect.out_data[126]``, where a hold buffer for the new
budget sits after a NOR2x2 that extraction slowed by 20 ps. With a 30 ps
margin the ECO sized 150 cells, added none, and extraction read core_clk
+8.6 ps and half_clk +1.7 ps at SS.

The four-lane netlist from synthesis was made again after the three-lane
change to ``txbf_beam_step`` and is the same file (SHA-256 fac851f4...,
the hash that the floorplan's input stamp holds), so no stage after
synthesis reran for it.

Sign-off
--------

``signoff run signoff/txbf_beam.toml -j 8 --record`` on the ECO database,
18 minutes::

    PASS  slack        30 of 30 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS txbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

====================  ===============  ===============
Figure                Run 11           Run 12
====================  ===============  ===============
setup, SS             +8.8 ps          +1.7 ps
hold, FF              +9.9 ps          +11.7 ps
hold uncertainty      10 ps            10 ps, 30 ps between clocks
routed cells          36,761           37,767
utilization, routed   59.33%           60.28%
utilization, placed   56.72%           56.72%
power                 13.7 mW          13.8 mW
IR drop               0.15%            0.16%
router violations     0                0
====================  ===============  ===============

The setup margin at SS is thin: the worst path is rst_n into
``out_data[126]``, at 1.7 ps. The views of this run put core_clk's clock
tree 12.5 ps later at SS than run 11's (169.4 to 186.3 ps, against 156.9 to
174.2), and half_clk and qtr_clk within 2 ps of it. The top of run 8 was
built on run 11's views and signed off on these.
