Top level, run 9: the tree's stray registers, SRAM clocks, far leaves, two ECO rounds
=====================================================================================

Run top 8 was built on partition run 11's abstract and signed off with run
12's, which left the partition's LEF open and 8 LVS shorts through the south
partitions' margin. It also missed the clock slew limit on 7 pins, half_clk
skew on one SRAM and R5. Run 9 is built from synthesis on partition run 12's
views, with the tree changes below, and ends with the ECO in two rounds.
Commands: ``make top-final top-eco TOP_BEAM_VIEWS=build/txbf_beam/views
TOP_THREADS=8``, then ``signoff run signoff/txbf.toml -j 14 --record`` on
the ECO database. From synthesis to the end of the first ECO round took 2 hours 22 minutes,
and the second round 42 minutes.

The partition's abstract
------------------------

``write_abstract_lef -bloat_occupied_layers`` blocks the box of the shapes
on each layer, which in run 12 runs from x = 2.16 to 128.9 um and up to
y = 65.62 um of the 129.60 x 66.96 um outline. Run 11's box was smaller, and
the top's router used the difference. Built on run 12's abstract, the top
passes ``macros`` (11 of 11) and ``lvs`` (7 of 7), and both pending rows are
removed.

Registers on branch nets
------------------------

``u_combine.north[2][16]``, at 93.3 ps of clock slew in run 8, did not sit on
a leaf: ``clknet_3_0__leaf_clk_half`` drove 15 leaf buffers and two
registers over 36 x 68 um. Global route keeps a clock net on the clock
layers only if it drives no register, so that net also ran 71.7 um on M3 and
26.0 um on M2. The tree builder left 41 registers on such nets. Each
register, or group within 15 um, now gets a BUFx8 leaf buffer of its own on
that net, and four leaves over 60 um half-perimeter are split in two::

    registers on branch nets: 41 new leaf buffers
    long leaves split: 4
    leaf buffers moved to their registers: 25

SRAM clocks
-----------

A pin more than 15 um from its nearest leaf driver had a BUFx4 behind that
leaf, which put ``u_scatter.g_sram[6]`` 122.3 ps after the earliest half_clk
register at SS in run 8. The six such pins now get a copy of the leaf driver
on the driver's input net. On the placement of run 8, before the delay
chains, the SRAM clock pins arrived at 449 to 486 ps against a half_clk mean
of 453 ps (586 ps before).

Far leaves
----------

Sign-off of the first ECO database read 104.0 ps at TT on six egress
registers of ``clknet_leaf_54_clk_qtr``, 46 um from their buffer and the
other ten of the leaf (the leaf's half-perimeter, 57.6 um, was under the
tree stage's limit). The ECO's new first step cuts every leaf with a
register more than 35 um from its buffer at the widest gap between its
registers and drives the far group from a copy of the buffer; it split 16
leaves. Its repairs then read the old parasitics of the nets it changed,
and the first round's own extraction read hold -2.8 ps functional and
-10.3 ps in shift mode at FF, through ``clkbuf_leaf_47_clk_qtr`` (65 ps) on a
parent net that had gained a load. A second round now repairs on the first
round's extraction.

==========================  =================  =================
ECO step                    Round 1            Round 2
==========================  =================  =================
clock (leaves split)        16 buffers         -
setup, SS                   0 cells            0 cells
functional hold, FF         27 buffers         27 buffers
shift hold, SS and FF       10 buffers         54 buffers
nets routed, violations     0 after routing    0 after routing
extracted, after            setup +28.2 ps,    setup +26.0 ps,
                            hold -2.8 ps,      hold +10.2 ps,
                            shift -10.3 ps     shift +5.7 ps
==========================  =================  =================

Hold buffers by stage: 1,762 in shift mode and 1,435 functional after the
tree, 314 and 311 on the global route, and 118 in the ECO, 3,940 in all
against 4,903 in run 8.

Sign-off
--------

A first sign-off of the first round's database read the clock slew on the
six egress pins and nothing else new: ``macros`` and ``lvs`` failed only
because their pending rows had nothing left to hold, and ``levels`` and
``record`` because the partition's sign-off folder had been emptied by a
stopped run. After the second round, with the clock slew row removed from
the pending list and the partition's sign-off repeated (SIGNOFF PASS, 27
checks, partition run 12), ``signoff run signoff/txbf.toml -j 14 --record``
took about 41 minutes, and drc finished last, 2,326 seconds after the
start::

    PASS  slack        39 of 39 items passed
    PASS  clocks       19 of 19 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Reports across the hierarchy
----------------------------

``make flat-timing crossing-skew clock-budget slvt-util layout-review
pin-spread hold-classes drop-map xstate scan-shift`` on the sign-off
netlists and SPEF of both levels. Every skew and insertion from the top's
pins now passes (half_clk 58.8 ps at SS, against 122.3), crossing skew stays
within 60 ps at every pair (worst -49.8 ps, core_clk to qtr_clk at SS), and
every copy's pins lie within 3.1 to 13.5 ps. Flat shift-mode hold still
misses at FF, by 5.1 ps on 16 scan hops from the core_clk tree into the
qtr_clk tree of a partition, the class that partition runs 13 to 15 tried
to cover (``txbf_beam_9_budget50.rst``). R5 at the top fell from 530.4 to
222.3 um and still fails, now on leaf nets that global route keeps below
the clock layers.

==========================  ===========================  ===========================
Figure                      Run top 8 (ECO)              Run top 9 (second ECO round)
==========================  ===========================  ===========================
sign-off                    OPEN, 26 pass                PASS, 29 pass
setup, SS                   +8.3 ps                      +26.0 ps
hold, func FF               +12.0 ps                     +10.2 ps
hold, shift SS / FF         +16.2 / +6.1 ps              +27.2 / +5.7 ps
clock slew, TT              93.3 ps on 7 pins            55.8 ps, 0 pins over
IR drop VDD / VSS           0.51% / 1.27%                0.51% / 1.31%
LVS shorts                  8                            0
half_clk skew from pins     122.3 ps (SRAM)              58.8 ps
crossing skew, worst        -52.3 ps                     -49.8 ps
pin spread, worst copy      16.3 ps                      13.5 ps
flat hold, worst            -5.7 ps, 22 endpoints        -5.1 ps, 16 endpoints
R5, wire off the layers     530.4 um, 35.4 um longest    222.3 um, 22.9 um longest
hold buffers                4,903 (21.6%)                3,964 (18.1%)
cells at the top            22,723                       21,844
power at the workload       87.5 mW                      87.5 mW
==========================  ===========================  ===========================

Open
----

Flat shift-mode hold at FF, R5 at both levels and the hold buffer count
stay in the pending list with their causes. The second ECO round and the
far-leaf step were added to the flow after the tree stage of this run, so
the tree stage still splits leaves only by their half-perimeter. The run was
made on the build folder of the earlier runs, not from a clean checkout.
