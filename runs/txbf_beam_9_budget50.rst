Beam partition, run 13: 50 ps budget between the clocks (not kept)
===================================================================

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
written, and the partition stays at run 12 with 30 ps.

=====================  ===============  ===================
Figure                 Run 12           Run 13 (stopped)
=====================  ===============  ===================
hold uncertainty       30 ps            50 ps between clocks
setup, SS, extracted   +1.7 ps          -47.2 ps (half_clk)
hold, FF, extracted    +11.7 ps         +5.8 ps
cells                  37,767           38,397
=====================  ===============  ===================

Open
----

The derate on the top's unshared clock path is not covered. A budget that
reaches only register crossings, and not the ports whose delays count from
core_clk, needs the port delays referenced apart from core_clk, which was
not tried. Sign-off was not run on run 13.
