Partition run 19: reset registered twice, clock pin buffers held
================================================================

Release 1.0's partition met setup at SS by 1.7 ps, on the path from
``rst_n`` into the synchronous reset of the output registers. The pin's
input delay is half a core cycle, and the rest of the cycle had to carry a
buffer tree to 270 registers, through NOR gates behind input slews up to
345 ps. ECOs that routed nets near that tree again lost 5 to 25 ps on it
(runs 16 and 17).

Run 19 registers ``rst_n`` at the boundary and once more ahead of the units
(specification, sections Clocks and resets and RTL freeze), so the pin
drives one register and the fanout has a whole core cycle from a register.
Synthesis merges the planned copies per unit into one register, so there
are two stages. The route stage of run 19 also holds the tree buffers on
the three clock pin nets in place through its legalization (layout review
R5). It was built from a clean clone of commit b9d0249 with eight threads.

Timing at SS on the sign-off netlist and SPEF, 5% derate, from a separate
OpenSTA session::

    unit_rst_n$_DFF_P_ to four.u_collect.out_data[2]$_SDFF_PN0_ (half_clk)   slack 307.5 ps, slew at most 119.9 ps
    unit_rst_n$_DFF_P_ to u_input.valid$_SDFF_PN0_ (qtr_clk)                 slack 562.1 ps
    unit_rst_n$_DFF_P_ to u_step.chain_sob[1]$_SDFFE_PN0P_ (core_clk)        slack 610.7 ps
    rst_n to boundary_rst_n$_DFF_P_                                          slack 225.1 ps

The ECO's report (``9_eco.rpt``), after extraction::

    core_clk slow setup worst 28.7 ps, total 0.0 ps, hold worst 30.3 ps, total 0.0 ps
    half_clk slow setup worst 197.9 ps, total 0.0 ps, hold worst 37.4 ps, total 0.0 ps
    half_clk fast setup worst 287.5 ps, total 0.0 ps, hold worst 10.1 ps, total 0.0 ps
    scan hops between the clock trees: 9 padded to 30.0 ps at FF with 9 cells

``signoff run signoff/txbf_beam.toml -j 6`` (without ``--record``) passed
every check but ``record``, which compares with release 1.0's figures::

    FAIL  record       17 of 19 items passed, 0 s
            fail setup_slack_ns: 0.028688, recorded as 0.00174 (within 0.0178)
            fail wire_length_um: 1.7525e+05, recorded as 1.7095e+05 (within 3.42e+03)
    figures: ... synth_cells=36219 ... cell_area_um2=4716.2 wire_length_um=1.7525e+05 power_mw=13.778 period_ns=0.8889 setup_slack_ns=0.028688 hold_slack_ns=0.006615 ...

==========================  ==============  ===========
Figure                      Release 1.0     Run 19
==========================  ==============  ===========
setup at SS, sign-off       +1.7 ps         +28.7 ps
worst path at SS            rst_n fanout    u_step.arrived_slope to u_step.running
rst_n fanout at SS          +1.7 ps         +307.5 ps
hold at FF, sign-off        +11.7 ps        +6.6 ps
cells, cell area            37,767, 4,730   37,632, 4,716 um2
R5 wire off M4 and M5       72.8 um         47.6 um
==========================  ==============  ===========

The held buffers kept the core_clk pin net on M4 and M5. R5 still counts
47.6 um (a probe of the layout review's own measure on ``9_eco.odb``).
17.5 um of it is one trunk net, ``clknet_4_7_0_core_clk``, which the
routed database has on M2 and M3 alone. A replay of the route stage on
run 19's tree database showed why: the first global route puts every
trunk net on M4 and M5, but the incremental global route after the
stage's legalization routes that net again, on the signal layers, because
its buffers had moved. Holding every clock buffer in place through the
legalization still left another trunk net with M2 and M3 guides. A full
global route after the incremental one put every trunk net back on M4 and
M5 in the replay. Built so from a clean checkout (commit b86c2ab, the
first try of release 1.1), the route stage completed, but the ECO's
detailed route stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_step.arrived_step\[14\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 171 DRT-1231

The extra global route was taken out again (commit 16fb02f), so release
1.1's partition flow is that of run 19, and this net stays below the clock
layers. The rest is 14.5 um of
pieces from 0.1 to 2.6 um on trunk nets, where the detailed router drops
from M4 to a buffer's pin beside it rather than above it, and one leaf
piece of 15.6 um on M2 (``clknet_leaf_35_core_clk``), just over the 15 um
allowed. Neither has been changed.
