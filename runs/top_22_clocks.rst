Run top 22: SRAM leaves, named clock muxes and the guide lift
=============================================================

Run top 22 is ``make signoff`` on a copy of the release 1.3 run's build
with the partition kept (its stamps matched, so only its views were
written again, byte-identical), on the tree of commit 386b87c: the clock
mux wrapper from kit cells under fixed names, an own leaf buffer for every
SRAM clock pin, and the guide lift of the detail stage (runs/top_r5_guides.rst).
The top was rebuilt from synthesis. The reports of commit cb1de3d were run
afterwards on the same build (port arrivals, clock leaves, hold classes
and pin spread), and ``make tree-budgets`` on it. The files in
runs/top_22/ are those reports, written by the make targets named in each
file's first line.

Result: SIGNOFF PASS at both levels (txbf_beam 27 checks, txbf 29). Of the
project's reports, flat timing fails on hold (-0.3 ps in shift mode at FF,
11 endpoints inside the partition copies) and the layout review's R5 fails
on pin access alone at both levels. Every other report passes.

Clock slew at TT
----------------

In the release 1.3 run the four slowest leaves at TT each held one SRAM
clock pin (clock leaves report, runs/top_22/clock_leaves_release_1_3.txt)::

    net                               slew ps  driver      out ps  in ps loads macros  pin fF wire fF
    clknet_leaf_22_clk_half              60.0  BUFx8         48.0   52.1    17      1   32.86    4.08
    clknet_leaf_11_clk_half              51.6  BUFx8         46.9   40.9    12      1   33.06    3.92
    clknet_leaf_46_clk_half              46.4  BUFx8         45.3   39.7    17      1   32.86    2.91
    clknet_leaf_30_clk_half              44.5  BUFx8         43.6   29.7    17      1   32.86    2.14
    u_beam0_core_clk_delay_61934         35.6  BUFx4         34.9    5.7     1      1   13.67    0.58

The tree stage joins an SRAM clock pin to the nearest leaf of its old
registers when that leaf's driver is within 15 um (four SRAMs in release
1.3), else gives it a copy of that driver. The SRAM pin is 25 fF, and the
16 registers for which the tree builder sized the BUFx8 take about 8 fF,
so the leaf's load grew from 12 to 37 fF. clknet_leaf_22_clk_half also had
the slowest input slew of the four (52.1 ps from its branch net), and its
17 sinks spread over 16 um beside the first scatter SRAM. On the tree
stage's placement estimate it read 49.5 ps at TT, and routing and the ECO
took it to 60.0 ps. The next leaf without an SRAM read 23.1 ps.

Every SRAM now gets its own copy of the leaf driver. In run top 22 the tree
stage reports "SRAM clock pins with a leaf buffer of their own: 10", and
the slowest leaves are (runs/top_22/clock_leaves.txt)::

    net                               slew ps  driver      out ps  in ps loads macros  pin fF wire fF
    u_beam1_core_clk_delay_61952         35.2  BUFx4         34.6    5.7     1      1   13.67    0.48
    u_beam2_core_clk_delay_61963         34.6  BUFx4         34.2    8.6     1      1   13.67    0.51
    clknet_sram_01876                    25.4  BUFx8         33.4   59.3     1      1   25.00    0.16
    clknet_sram_41880                    25.4  BUFx8         33.5   36.7     1      1   25.00    0.16
    clknet_sram_51881                    25.2  BUFx8         33.2   54.1     1      1   25.00    0.14

Sign-off's clock slew check covers the 3,106 register clock pins, where it
reads 23.946 ps at TT (``u_egress.egr_data[32]``), against 59.999 ps in
release 1.3. The partition reads 24.3 ps, unchanged. The tree's slew target
is derived in the specification, section Clock trees.

Named clock muxes
-----------------

Synthesis keeps the two kit cells of each ``txbf_clkmux`` under their
names, and the place stage reports ``clock root:
u_clkrst.u_half_mux.u_mux (AO22x2_ASAP7_75t_L)`` with the other two muxes.
The sign-off constraints create half_clk and qtr_clk on
``u_clkrst.u_half_mux.u_mux/Y`` and ``u_clkrst.u_qtr_mux.u_mux/Y``, and
sign-off's sdc check passes (22 items). Equivalence, the bench on the RTL
and the netlists (gate-level simulation, 24 items), the four-state run,
the scan shift simulation, coverage (99.6% lines, 99.2% branches) and
mutants (27 of 30, 19 of 20) pass.

Hand-off
--------

``make handoff`` on this build, with the commit that follows cb1de3d
(read-back of each SDC view searched for unmatched objects), built every
view of both levels and read each back: the top's SDC views create the
divided clocks on the named pins::

    create_generated_clock -name half_clk -source [get_ports {core_clk}] -divide_by 2 [get_pins {u_clkrst.u_half_mux.u_mux/Y}]
    create_generated_clock -name qtr_clk -source [get_ports {core_clk}] -divide_by 4 [get_pins {u_clkrst.u_qtr_mux.u_mux/Y}]

and every read-back on the routed netlist found no unmatched object and
equals sign-off within 0.001 ps (top: setup +72.491 ps at slow, hold +7.050
ps at fast in both modes). ``make handoff-sdc-fault`` on the same views,
with the half_clk root renamed to ``u_gone``, failed as it should
("2 unmatched objects or errors, such as [WARNING STA-0363] pin
'u_clkrst.u_half_mux.u_gone/Y' not found").

R5 at the top
-------------

The detail stage reports ``clock guides lifted: 24 runs of 6 nets, 41.6
um``, and the routed top has no net between tree buffers below its clock
layers. R5 reads 41.4 um at the top, all pin access (longest 3.50 um on M4,
clknet_3_0__leaf_clk_half), against 42.7 um of pin access in release 1.3
(plus 145.6 um on two trunk nets) and 26.8 um in release 1.2. The partition
reads 16.4 um as before. Both stay in R5's pending row.

Flat hold in shift mode
-----------------------

Flat timing fails hold by 0.3 ps at FF in shift mode, on
``u_beam0/four.u_collect.pair[198]`` into ``out_data[198]``, core_clk into
half_clk inside the partition (11 endpoints, -1.7 ps in all). Release 1.3
passed at +0.6 ps. The shift-mode trim of the three scan-clock mux inputs
aims at hold budgets for the partition's paths between its trees, fixed
numbers taken from the fourth try of release 1.3. On this build ``make
tree-budgets`` gives lower budgets into half_clk at FF
(runs/top_22/tree_budgets.txt)::

    pair                      fourth try of 1.3   run top 22
    core_clk to half_clk      2.1 ps              -3.6 ps
    qtr_clk to half_clk       7.8 ps              5.9 ps
    half_clk to core_clk      28.5 ps             23.5 ps
    half_clk to qtr_clk       9.7 ps              10.2 ps

The ECO's trim therefore judged its least margin at +4.1 ps ("trim: no
sizing does better than the cells as they are"), where flat timing reads
-0.3 ps. With the budgets of this build the trim cannot close it either:
u_beam0 needs its core_clk pin later than its half_clk pin in shift mode,
and the same delay, common to the four copies, would take u_beam1's shift
spread at SS from 18.9 ps past the trim's refusal point of 19 ps (pin
spread, runs/top_22/pin_spread.txt: half_clk earliest in u_beam1 and
u_beam3 by 18.9 and 17.2 ps at SS, against 4.7 ps in u_beam0). The
functional spread is also close to its limit, 19.3 and 19.4 ps in u_beam1
at SS and FF against 20 ps (release 1.3: 16.9 ps at most).

The budgets fell because the common path of the shift-mode clock got
shorter. In release 1.3 synthesis shared one AND2 (scan_clk and
scan_mode) among the four muxes, so the paths to the three trees parted
after it. With the kit-cell muxes, scan_clk reaches each mux directly, and
the paths part at the port's buffer, before the long wire to the clock
root. The failing path in flat timing (shift mode, FF) reads::

    fourth try of 1.3:  17.5   18.2 ^ scan_clk_port810/Y (BUFx4_ASAP7_75t_L)
                        35.4   53.6 ^ _25765_/Y (AND2x2_ASAP7_75t_L)       common
                        ...
                        -6.8  397.4   clock reconvergence pessimism
    run top 22:         17.7   18.4 ^ scan_clk_port810/Y (BUFx4_ASAP7_75t_L)
                        56.3   74.7 ^ clk_core_scan_trim4177/Y (BUFx12f)   launch only
                        75.5   96.0 ^ clk_half_scan_delay_02275/Y (BUFx4)  capture only
                        ...
                        -2.1  400.1   clock reconvergence pessimism
                        -0.3   slack (VIOLATED)

The credit fell by 4.7 ps, which is the drop of the core_clk into half_clk
budget within a ps. The next step is a buffer beside the muxes that drives
all four scan inputs, so that the wire to the root is common again; it is
not yet through a run.

Before and after
----------------

===============================================  ====================  ====================
Figure                                           release 1.3 run       run top 22
===============================================  ====================  ====================
top clock slew at TT (register clock pins)       59.999 ps             23.946 ps
slowest leaf at TT, any clock pin                60.0 ps               35.2 ps (partition pin)
top setup at SS                                  +63.0 ps              +72.5 ps
top hold at FF, functional / shift               +7.1 / +7.1 ps        +7.05 / +7.05 ps
flat timing, setup / hold                        +30.0 / +0.6 ps       +30.0 / -0.3 ps
hold buffers at the top (hold classes)           1,107                 1,259
top cells placed (sign-off figure)                19,121                18,747
chip power at the workload                       87.33 mW              87.30 mW
crossing skew, worst pair                        +41.6 ps              -48.9 ps (SS)
pin spread, worst                                16.9 ps               19.4 ps
R5 at the top                                    188.3 um              41.4 um, pin access
port registers from the mean, core_clk at SS     23.2 ps (sign-off)    22.6 ps (report and sign-off)
===============================================  ====================  ====================

The 1,259 hold buffers include 93 at top ports, against 23 in release 1.3,
which was not traced. Setup at SS is now bound by the divider
(``u_clkrst.phase[0]`` into ``u_clkrst.qtr_divided``). Power and every
figure on an SRAM path rest on the typical-only SRAM model and are
estimates.
