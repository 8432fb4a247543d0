Beam partition, runs 9 and 10: margins and the setup ECO
=========================================================

Run 9 rebuilt the partition from the netlist on the flow of commit bdf197d,
which answers run 7's sign-off misses. The scan stage removes each old
``scan_out`` tie-off with the buffers that synthesis put between it and the
port (the scan netlist now drives every ``scan_out`` once, and no cell is left
without a load). Repair in the tree and routing stages keeps 20% of the slew
and load limits in hand, and hold is repaired 15 ps past the uncertainty
instead of 5.

Placement came out as in run 5 (34,656 cells, 56.72%). After the tree, hold
repair added about 1,000 buffers (36,652 cells, 59.21%). Global route had no
overflow, and the detailed route ended with 0 violations after 47 minutes at
8 threads.

Sign-off of run 9
-----------------

``signoff run signoff/txbf_beam.toml`` on ``8_final.odb`` passed 24 checks,
slew and hold among them::

    PASS  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row txbf_beam:electrical: remove the row
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.003662 ns (at least 0), rst_n to four.u_collect.out_data[98]$_SDFF_PN0_/D;
            13 of 5206 endpoints miss, by 0.02533 ns in all
    SIGNOFF FAIL txbf_beam (not signed off): 24 passed; failed: electrical; open: slack, record

Hold at FF is +6.8 ps and no pin is over the slew limit, so the pending rows
for both were removed. Setup now misses by 3.7 ps at SS on 13 endpoints, the
rst_n port path and core_clk paths that the extracted wires made a few ps
longer than the global-route estimate (-5.7 ps there, -3.1 ps in the flow's
extracted report).

==================  ==============  ==============
figure              run 7           run 9
==================  ==============  ==============
setup WNS, SS       +8.2 ps         -3.7 ps
hold WNS, FF        -4.0 ps         +6.8 ps
pins over slew      32              0
cells               35,669          36,713
utilization         58.3%           59.3%
power               13.7 mW         13.7 mW
==================  ==============  ==============

Run 10, the ECO
---------------

The ECO stage (``make beam-eco``) now also repairs setup with a 10 ps margin
on the extracted parasitics, ahead of hold. On run 9's database it resized 7
cells, added 59 (3 slew, 56 hold) and routed 443 nets again::

    [INFO RSZ-0094] Found 25 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 56 hold buffers.
    eco cells: 59 added, 7 resized, 0 moved

The route ended with 0 violations, but the extracted result failed the
stage's own setup check, so make removed its outputs::

    core_clk slow setup worst 8.9 ps, total 0.0 ps, hold worst 35.4 ps
    half_clk slow setup worst -35.1 ps, total -364.1 ps, hold worst 29.4 ps
    qtr_clk slow setup worst 156.4 ps, total 0.0 ps, hold worst 26.0 ps
    Error: eco.tcl, 190 eco broke setup on half_clk: -35.115578 ps

core_clk was mended and half_clk broken by more than it had been short. The
hold buffers and the 2,000-odd nets routed again are the suspects: repair
saw the new cells' wires on the wire load model, and the router was free to
detour every net it touched. A second round, with setup repaired again after
hold and the worst paths written to the report, was stopped after its
repair step to give the machine to the top's routing, so the path was not
read. Sign-off therefore stays on run 9, and its setup miss stays open.

==================  ==============  ==============
figure              run 9           run 10 (ECO)
==================  ==============  ==============
core_clk WNS, SS    -3.1 ps         +8.9 ps
half_clk WNS, SS    -3.6 ps         -35.1 ps
hold WNS, FF        +7.0 ps         +9.9 ps
cells               36,713          36,772
==================  ==============  ==============

Figures in this table are the flow's own, extracted with rcx_patterns.rules
and both corners in one session; sign-off's setup figure for run 9 is
-3.7 ps.
