Beam partition, run 11: ECO for setup by sizing
===============================================

Run 9 missed setup at SS by 3.7 ps on 13 endpoints, and the ECO of run 10,
which repaired slew, setup and hold on the extracted database, mended
core_clk but left half_clk 35.1 ps short once routed and extracted. Run 11
finds the cause and repeats the ECO without it (``make beam-eco``,
``flow/scripts/eco.tcl``).

Cause
-----

The slew repair at the head of the ECO (``repair_design``) buffered the
91-load output of ``place3049``, the rst_n fanout into the u_collect
stage::

    [INFO RSZ-0034] Found 3 slew violations.
    load_slew5784 (BUFx24) takes 79 of the loads of net3048

The extracted slews on the three nets it buffered were 50.8, 129.2 and
107.0 ps, well inside its target of 256 ps, so the repair answered a
violation that sign-off does not see (its worst slew in run 9 is 272 ps
against 320). The reason repair_design counted them was not found. The new
buffer sits on the worst half_clk paths, and on the same placement estimate
each of out_data[95], [96], [98], [126] and [127] moved by -40.1 to -40.4
ps::

    before  place3049/Y 73.1 -> _66100_/Y 69.4                     arrival 1851.1
    after   place3049/Y 61.1 -> load_slew5784/Y 40.7 -> _66100_/Y 80.4  arrival 1890.8

The ECO's own setup repair ran after it and saw +10.8 ps, because a net made
in the session has no wire until it is routed (EST-0027). No buffer was
removed, no gate was cloned, and no half_clk clock net was routed again.

Fix
---

The ECO no longer calls repair_design, and its setup repair may only swap
threshold voltage, size up and swap pins (``-skip_buffering
-skip_gate_cloning -skip_buffer_removal``). Slew is judged on the extracted
report that the ECO writes afterwards. Hold repair is unchanged::

    [INFO RSZ-0094] Found 31 endpoints with setup violations.
    [INFO RSZ-0051] Resized 16 instances: 4 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    eco cells: 48 added, 14 resized, 0 moved; 401 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The ECO took 54 minutes with its GDS, on four threads. The original script
was run once more for the diagnosis and stopped in its fifth routing pass,
so its own extracted figures were not written again.

Figures
-------

The flow's extracted report (``9_eco.rpt``, rcx_patterns.rules, scan held)
and ``signoff run --only slack,electrical,routing`` on the ECO database:

=====================  ===============  ===============
figure                 run 9            run 11 (ECO)
=====================  ===============  ===============
setup, SS, func        -3.7 ps          +8.8 ps
half_clk setup, SS     -3.6 ps          +19.0 ps
hold, FF, func         +6.8 ps          +9.9 ps
hold, SS               +25.8 ps         +25.8 ps
slew, worst            272 ps (320)     272.2 ps (320)
router violations      0                0
cells                  36,713           36,761
utilization of core    59.28%           59.33%
=====================  ===============  ===============

Sign-off, the views, the flat reports and the top's GDS now read the ECO's
database (``9_eco.odb``, ``eco.spef``, ``eco.gds``). The whole sign-off run
of the ECO database is recorded in runs/signoff.csv. A flop whose threshold
voltage alone changes still makes the script route its clock leaf again;
nothing in this run showed that it costs timing.
