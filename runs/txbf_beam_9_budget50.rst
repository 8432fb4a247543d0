Beam partition, runs 13 to 15: 50 ps budget between the clocks (not kept)
=========================================================================

Flat timing of run top 8 on partition run 12 missed shift-mode hold by
5.7 ps at FF on 22 scan hops from the core_clk tree into the qtr_clk tree.
The partition's own shift-mode slack on the worst hop
(``lane[0].u_lane.quadrant[1]`` to ``u_input.scaled_i[6]/SI``) is
+32.85 ps, and its functional slack with the 30 ps budget +12.85 ps; every
one of the 244 scan hops between trees differs by exactly the 20 ps between
the two uncertainties. At the top the same hop sees the core pin at
218.3 ps (early) and the qtr pin at 259.2 ps (late) at FF: 16.9 ps of pin
skew on mean arrival and 21.9 ps of derate on the top's unshared clock path,
less 2.1 ps of reconvergence credit, about 38.6 ps against the 20 ps that
the budget allows.

Change
------

Run 13 started from run 12's final database and ran the ECO stage alone
with the hold uncertainty between core_clk, half_clk and qtr_clk raised
from 30 to 50 ps (10 ps, the 20 ps budget and 20 ps of derate), and with
the clock pin nets typed as clock nets and routed again. Six threads.

Result
------

The hold repair padded 516 endpoints, among them the input rst_n, whose
input delays count from core_clk and which therefore also carries the
inter-clock uncertainty into its half_clk and qtr_clk registers. Two hold
buffers went onto rst_n itself, ahead of its input buffer, and sizing could
not win back the setup they took::

    [INFO RSZ-0046] Found 516 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 338 hold buffers.
    eco cells: 630 added, 158 resized, 0 moved; 3684 nets routed again
    half_clk slow setup worst -47.2 ps, total -993.3 ps, hold worst 38.9 ps
    Error: eco.tcl, 223 eco broke setup on half_clk: -47.235104 ps

The detailed route itself finished with 0 violations after 44 minutes. The
stage stopped at its setup check, so no database, GDS or views were
written.


Run 14
------

rst_n comes from the top's reset synchronizer and had 150 ps or more of
hold slack at the partitions' pins at FF in run top 8, so run 14 stated its
shortest input delay as 100 ps. The ECO then left rst_n itself alone, but
the crossing from ``four.u_collect.pair[126]`` (core_clk) into
``four.u_collect.out_data[126]`` (half_clk) still took a hold buffer after the
reset gate that both paths share, 45 ps at SS, and extraction read::

    half_clk slow setup worst -7.0 ps, total -8.4 ps
    Error: eco.tcl, 223 eco broke setup on half_clk: -6.986633 ps

Run 15
------

The top had 130 ps or more of setup slack on rst_n at the partitions' pins
(run top 8), so run 15 also moved rst_n's longest input delay from 444.4 to
380 ps. The ECO passed its own checks (setup +8.7 ps core_clk and +44.2 ps
half_clk at SS, hold +6.0 ps at FF, 626 cells added, 0 router violations
after 43 minutes, the LEF identical to run 12's), but sign-off's sdc check
refused the window, since the locked port budget of a core_clk input is the
whole half period::

    FAIL  sdc          21 of 22 items passed
        fail input_delay/func: rst_n: [0.1, 0.38] ns against the mean clock
        arrival at SS (min at most 0, max at least 0.4444)

The sign-off run was stopped there, and the constraints went back to run
12's.

=====================  ===========  ===========  ===========  ===========
Figure                 Run 12       Run 13       Run 14       Run 15
=====================  ===========  ===========  ===========  ===========
between-clock hold     30 ps        50 ps        50 ps        50 ps
rst_n window           0-444.4 ps   0-444.4 ps   100-444.4    100-380 ps
setup, SS, extracted   +1.7 ps      -47.2 ps     -7.0 ps      +8.7 ps
hold, FF, extracted    +11.7 ps     +5.8 ps      +6.0 ps      +6.0 ps
cells                  37,767       38,397       38,395       38,393
sign-off               PASS         not run      not run      sdc fails
=====================  ===========  ===========  ===========  ===========

Open
----

The derate on the top's unshared clock path is not covered, and the
partition stays at run 12. The budget pads every crossing into the
output registers ahead of their synchronous reset, and the reset's path
then misses setup within its locked window. A budget that reaches only the
scan hops, or a reset gate placed after the crossing's hold buffer, was not
tried. Sign-off was not run on runs 13 and 14.
