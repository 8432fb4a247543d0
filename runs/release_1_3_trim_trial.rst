Shift-mode trim on the routed extraction: trial on the fourth try's top
=======================================================================

The fourth try of release 1.3 (runs/release_1_3_try4.rst) failed flat
hold in shift mode at FF by 4.1 ps inside partition copy u_beam2, from
core_clk into half_clk registers. This trial took that try's routed top
(``final.odb`` and ``final.spef`` of its build, partition unchanged) and
ran the ECO's two rounds again with the trim of commit a957019
(flow/txbf/shift_trim.tcl), which sizes the three scan-clock trim cells on
the extraction to the largest least margin of the partition's paths
between trees, each pair's hold budget less its pin skew. The budgets are
those of ``make tree-budgets`` on the fourth try's sign-off build
(runs/release_1_3_try4/tree_budgets.txt).

Sizing, from the logs of the shift steps (first round on the routed
extraction, second round on the first round's)::

    eco1: shift pins before the trim: least margin -4.1 ps, plain spread 15.7 ps
    eco1: trim: core_clk BUFx4_ASAP7_75t_L, half_clk BUFx6f_ASAP7_75t_L, qtr_clk HB3xp67_ASAP7_75t_L; predicted least margin 0.4 ps, plain spread 11.1 ps
    eco1: shift pins after the trim: least margin 0.4 ps, plain spread 11.1 ps
    eco:  shift pins before the trim: least margin 0.4 ps, plain spread 11.2 ps
    eco:  trim: no sizing does better than the cells as they are

An earlier version that costed each cell's shift on its own clock alone
predicted +1.8 ps and measured -1.7 ps, since each cell's input load
slows the driver that the three share; the summed shifts of all twelve
pins predict the measured figure. The pins at FF after the second round,
in ps (ECO's own extraction, mean of early and late)::

    copy     core_clk  half_clk  qtr_clk
    u_beam0     250.9     247.4    250.1
    u_beam1     247.2     243.2    252.4
    u_beam2     246.8     248.6    252.1
    u_beam3     247.4     246.2    253.5

The two bounds that meet are u_beam2's core_clk into half_clk (budget
2.1 ps, half_clk 1.8 ps later) and u_beam1's half_clk into qtr_clk
(budget 9.7 ps, qtr_clk 9.2 ps later): moving half_clk helps one and costs
the other, and moving core_clk or qtr_clk further breaks u_beam0's
19 ps spread bound at SS, where its qtr_clk pin is 11 ps early.

Flat hold at FF in shift mode between the partition's trees, worst path
of each copy and pair, in ps: the fourth try's sign-off (both levels'
sign-off netlists and extractions) against this trial (the trial's ECO
netlist and extraction at the top, the fourth try's sign-off extraction
of the partition; one OpenSTA session, flow/reports/tree_budgets.tcl).
The second round's detailed route and extraction finished; its report
step was stopped, to free the machine for the release run, so the trial
has no sign-off run::

    copy     launch    capture   fourth try   trial
    u_beam0  core_clk  half_clk        1.0     5.7
    u_beam0  core_clk  qtr_clk         5.9    14.1
    u_beam0  half_clk  qtr_clk         4.3     8.1
    u_beam0  qtr_clk   half_clk       13.8    11.3
    u_beam1  core_clk  half_clk        3.0     7.7
    u_beam1  core_clk  qtr_clk         1.0     9.1
    u_beam1  half_clk  qtr_clk        -2.0     1.8
    u_beam1  qtr_clk   half_clk       20.6    18.0
    u_beam2  core_clk  half_clk       -4.1     0.6
    u_beam2  core_clk  qtr_clk        -0.1     8.0
    u_beam2  half_clk  qtr_clk         3.2     7.0
    u_beam2  qtr_clk   half_clk       14.6    12.0
    u_beam3  core_clk  half_clk       -0.4     4.3
    u_beam3  core_clk  qtr_clk        -0.3     7.8
    u_beam3  half_clk  qtr_clk        -0.8     3.1
    u_beam3  qtr_clk   half_clk       18.3    15.7

The paths back into core_clk held 21.9 ps or more in the trial. The
worst flat hold between trees thus went from -4.1 to +0.6 ps, and no pair
fails, but one cell a mux leaves under 1 ps. Decided: the trim of
a957019 goes into the release run. More margin needs either a per-copy
adjustment in shift mode alone, which the top's clock structure does not
offer (the per-copy cells serve both modes), or margin in the partition
for the core_clk into half_clk paths (about 200 endpoints a copy have a
budget under 8 ps at FF in the fourth try), which would raise the
partition's hold buffer count.
