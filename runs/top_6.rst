Top level, run 6: grid, clock root and shift-mode tree
======================================================

Run 5 left the top with 6 router markers, setup -26.2 ps, shift-mode hold
-236 ps, 33 clock pins over the clock slew limit and four pins over the
slew limit (runs/top_route.rst). Run 6 rebuilds the top from the grid on,
on the partition's views of run 9, with a fix for each.

Changes
-------

Grid
  The M6 pairs move from an offset of 0.513 to 4.113 um, so that no strap
  runs along a partition's pin edge or across the ends of its supply pins.
  The partitions' macro grid gets a halo of 1 um, so that the top's M5
  straps end short of the partitions' edges.

Clock root
  The core, half and qtr muxes, the two divider registers and the gates
  between them are placed one size up and fixed (FIRM) before global
  placement, in one row at the mean of the twelve partition clock pins
  (129.5, 115.6 um), between SRAM 4 and the pin-face band of SRAM 1. Rows
  on either side stay blocked until the tree is built and then open for the
  root and delay buffers. In run 5 the same cells, moved after placement,
  were legalized 20 to 65 um apart.

Tree
  Leaf clusters are kept within 25 um and 16 sinks, with a buffer every
  40 um on long branches. Each SRAM's clock pin joins the leaf, among those
  of its peers, whose driver is nearest, and a pin more than 15 um from it
  gets a BUFx4 of its own. scan_clk gets a BUFx4 port buffer, which
  buffer_ports passes over.

Shift mode
  A new stage (``cts_shift.tcl``, fast corner, shift constraints alone)
  puts delay chains on the scan inputs of the half, qtr and reg clock muxes,
  so that in shift mode the partitions' three pins and the top's trees see
  scan_clk together, and repairs shift-mode hold with a 5 ps margin.

Margins
  Setup repair at global route keeps 25 ps and slew repair 40%, since
  routing and extraction took up to 31 ps of setup and 18% of slew from
  run 5's global-route figures.

Tree and routing
----------------

The divided roots now leave the root buffers at 262.3 and 254.0 ps at SS
(334.4 and 296.1 ps in run 5), so the partitions' pins are due at 327 to
332 ps (405 to 413 ps). In shift mode the pins were estimated within 14 ps
of each other at FF after chains of 6, 5 and 10 buffers on the half, qtr and
reg muxes::

    u_beam0  core_clk 234.2  half_clk 240.7  qtr_clk 229.6 ps at the pins in shift mode
    top registers in shift mode: min 285.3 max 352.4 mean 304.3 ps

Hold buffers: 1,810 in shift mode at the tree, 1,809 in functional mode at
the tree and 480 after global route, about 4,100 in all (3,830 in run 5,
functional mode only). Global route had no overflow, and the detailed
route ended with no violation after five passes::

    [INFO DRT-0199]   Number of violations = 6423.
    [INFO DRT-0199]   Number of violations = 422.
    [INFO DRT-0199]   Number of violations = 255.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off on the partition's run 9 views
---------------------------------------

A whole ``signoff run signoff/txbf.toml`` (``-j 8``) on run 6 gave 25 checks
passed, routing, drc, lvs and electrical among them, and failed ir, slack,
clocks, levels and record::

    FAIL  slack        35 of 39 items passed
            fail setup/func/SS: -0.012021 ns, u_clkrst.core_reset_n$_SDFFE_PP0P_/QN
            to u_egress.egr_data[177]$_SDFF_PN0_/D; 1 of 7337 endpoints miss
            fail hold/shift/SS: -0.009315 ns, scan_in[0] to u_clkrst.core_reset_n$_SDFFE_PP0P_/SI; 3 of 7375
            fail hold/shift/FF: -0.004419 ns, csr_addr[8] to u_regs.command_entry[5]$_DFFE_PP_/D; 11 of 7375
    FAIL  clocks       17 of 19 items passed
            fail slew/func/TT: 81.578 ps (at most 60), u_regs.command_data[3]$_DFFE_PP_/CLK; 27 of 3105 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.3486 % (at most 2), 30.4 mV at wire2397 (225.234, 68.31)
            fail drop/VSS: 2.2607 % (at most 2), 15.8 mV at wire2395 (223.074, 68.04)

The drop sits in the rows just outside the south partitions' top edge
(67.5 um). The 1 um halo keeps every M5 strap out of those rows, so their
rails are fed only through the rails themselves. Run 5, without the halo,
passed ir. The next grid keeps the M6 offset and drops the halo, or keeps it
on the north partitions' pin edge alone. The 27 clock pins sit on the
register block's reg_clk leaves, whose drivers the tree left 28 to 44 um
from their registers, and on two egress leaves.

Sign-off on the partition's ECO views
-------------------------------------

The partition's ECO (run 11, runs/txbf_beam_7_eco.rst) changed its views
and its GDS. The top's GDS was streamed again with the ECO's, and a whole
``signoff run signoff/txbf.toml --record`` on the same top database gave
the same slack, clock slew and drop, drc passing in 2,763 s. Its levels
check failed there because the partition's own run was still going when the
top's began (``no run of its own has judged this GDS``); with the
partition's run at SIGNOFF PASS, ``--only levels`` passes, and the whole top
run was made again (``-j 12``, drc 1,994 s)::

    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN txbf (not signed off): 26 passed; open: ir, slack, clocks

Power at the workload is 87.0 mW, with each partition copy counted at its
own run's 13.7 mW and the SRAMs at what their Liberty and the 1.2 mW each
of the configuration give (an estimate, since the SRAM model is typical
only).

Flat timing and the hierarchy reports on the flows' netlists and SPEF
(``FLAT_SOURCE=flow``): setup -12.0 ps at SS on one endpoint, functional
hold -6.1 ps at SS (161 endpoints) and -2.9 ps at FF (32 endpoints), shift
hold -35.1 ps at SS on 3,418 endpoints, all inside the partitions, between
their core_clk and half_clk registers. Crossing skew +67.3 and +81.4 ps at
SS from the top's core_clk registers into the partitions, and qtr_clk skew
117.5 ps at SS. One failing shift path at FF shows the cause: the half pin
of u_beam2 is reached at 236.4 ps and the core pin at 197.4 ps, 39 ps
apart, where the estimate at the tree stage gave 6.5. The partition times
its crossings with its pins in step and keeps under 10 ps of hold margin,
so 10 to 40 ps of pin skew after extraction shows up as hold misses inside
it. The top's chains and the dividers' paths do not scale alike between SS
and FF, so balancing at one corner cannot close both.

On the sign-off netlists and SPEF with the partition's ECO (``make
reports``, runs/flat_timing.txt and the others): setup -12.0 ps at SS; hold
-29.0 ps at SS and -13.8 ps at FF in functional mode and -33.4 ps at SS in
shift mode, 3,270 endpoints, all inside the partitions; crossing skew +67.3
and +81.8 ps at SS; qtr_clk skew 117.9 ps at SS; insertion 508.7 ps at most;
SLVT 1.31% at the top. The partition alone passes flat timing, crossing
skew and skew (runs/txbf_beam/), so the misses come from the pins' skew.

Trials that did not land
------------------------

Run 7 raised the insertion target to the latest arrival that a partition's
registers can have through their branch (529.9 ps at SS, against the top's
mean of 450.8), with one partition delay taken as the mean of the view's
shortest and longest clock path. At global route the top's trees came out
at 530 to 537 ps mean and the pins at 348 to 371 ps; the run was stopped in
detailed routing for time, and the change is not in the flow.

An ECO stage on the routed database moved the 15 reg_clk drivers to their
registers' centroid (26 to 44 um) and resized two cells for the setup miss,
then stopped inside detailed routing::

    Error: checkConnectivity break, net scan_in[35]
    Segmentation fault

The stage is not in the flow.
