Plywood-TXBF integration notes
==============================

``txbf`` is delivered as a hard block of 304.344 x 231.12 um in ASAP7. It is
routed on M1 to M7, its supply pins are on M7, and its 812 signal pins lie
on the west, east and south edges. Inside it are four copies of the beam
partition ``txbf_beam``, ten ``fakeram_256x64`` SRAMs and the spine logic.
The radio unit places eight copies of the block, whose divided clocks are
kept in step through ``div_sync``. The function of every port is given in
the interface manual, section Top-level ports, and the clocking in the
specification, section Clocks, resets and modes.

This manual describes release 1.4 (commits ed8929f to 01633d8). The
figures of the release 1.4 run (runs/release_1_4.rst) are in the README
and in that record. The figures below that name the release 1.3 run are
that release's and were not taken again. Release 1.3 is commit a957019. Its release run,
``make signoff`` from a clean checkout into an empty build folder, built
both levels. It was run twice on the same build, because the end of a
session stopped the first in the top's sign-off. The second redid no flow
stage, since no stage's input had changed, and ran the sign-offs of both
levels and every report in full. The partition is unchanged from release
1.2, and its DEF and views are byte-identical to that release's. The
timing, power, drop and skew figures of both levels are those of the
second run, called the release 1.3 run below, and the top's come after its
ECO. Both levels pass sign-off. The outline, the pin positions and the
keep-out are read from run top 6 and partition run 11, and the release did
not change them.

Outline
-------

==========  ======================  ======================  =================
Level       Die                     Core                    Run
==========  ======================  ======================  =================
txbf        304.344 x 231.12 um     303.264 x 230.04 um     run top 6
txbf_beam   129.60 x 66.96 um       125.28 x 62.64 um       partition run 11
==========  ======================  ======================  =================

Coordinates are in um from the south-west corner of the die. The partition
copies are placed inside the block as follows, with the SRAMs in one row
across the spine at y = 95.04 um.

========  ===========  =====================
Copy      Orientation  Origin
========  ===========  =====================
u_beam0   R0           (0.576, 163.620)
u_beam1   MY           (142.152, 163.620)
u_beam2   MX           (0.576, 0.540)
u_beam3   R180         (142.152, 0.540)
========  ===========  =====================

A keep-out fills the north-east corner from (273.804, 200.580) to the die
corner at (304.344, 231.12), 30.54 um square. In run top 6 it holds no cell,
row, rail, strap or wire on any layer. The database blocks M1 to M6 there
for routing and placement, and leaves M7 open to the router, which put no
wire in it.

Pin map
-------

Every signal pin is one rectangle reaching 0.2 um in from the die edge, on
a track of its layer, and no pin is on the north edge. Pins on M4 and M6
face west or east, and pins on M5 and M7 face south. Pin widths are 0.024 um
on M4 and M5 and 0.032 um on M6 and M7. The table gives pin centres along
the edge (y on the west and east edges, x on the south edge), read from the
routed database of run top 6.

.. list-table::
   :header-rows: 1
   :widths: 8 7 45 28 12

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Centres (um)
     - Pitch (um)
   * - west
     - M4
     - ``ing_data`` odd bits 127 down to 65
     - 103.068 to 114.972
     - 0.384
   * - west
     - M4
     - ``ing_valid``, ``ing_sob``
     - 115.356, 115.740
     - 0.384
   * - west
     - M4
     - ``ing_data`` odd bits 63 down to 1
     - 116.124 to 128.028
     - 0.384
   * - west
     - M6
     - ``ing_data`` even bits 126 down to 64
     - 98.896 to 114.768
     - 0.512
   * - west
     - M6
     - ``ing_ready``, ``ing_eob``
     - 115.280, 115.792
     - 0.512
   * - west
     - M6
     - ``ing_data`` even bits 62 down to 0
     - 116.304 to 132.176
     - 0.512
   * - east
     - M4
     - ``egr_data`` odd bits 511 down to 257
     - 84.828 to 115.308
     - 0.240
   * - east
     - M4
     - ``egr_valid``
     - 115.548
     -
   * - east
     - M4
     - ``egr_data`` even bits 254 down to 0
     - 115.788 to 146.268
     - 0.240
   * - east
     - M6
     - ``egr_data`` even bits 510 down to 256
     - 82.896 to 115.408
     - 0.256
   * - east
     - M6
     - ``egr_data`` odd bits 255 down to 1
     - 115.664 to 148.176
     - 0.256
   * - south
     - M5
     - ``reg_rst_n``, ``reg_clk``, ``scan_clk``, ``core_clk``,
       ``div_sync``, ``core_rst_n``
     - 135.180 to 137.100
     - 0.384
   * - south
     - M7
     - ``csr_req``, ``csr_we``, ``csr_ack``
     - 44.368 to 45.392
     - 0.512
   * - south
     - M7
     - ``csr_addr`` bits 0 to 15
     - 45.904 to 53.584
     - 0.512
   * - south
     - M7
     - ``csr_wdata`` bits 0 to 31
     - 54.096 to 69.968
     - 0.512
   * - south
     - M7
     - ``csr_rdata`` bits 0 to 31
     - 70.480 to 86.352
     - 0.512
   * - south
     - M7
     - ``scan_mode``, ``scan_en``
     - 187.216, 187.728
     - 0.512
   * - south
     - M7
     - ``scan_in[c]`` and ``scan_out[c]`` in turn, c = 0 to 37
       (``scan_in[c]`` at 188.240 + 1.024c, ``scan_out[c]`` at
       188.752 + 1.024c)
     - 188.240 to 226.640
     - 0.512

The west edge holds 132 pins, the east edge 513 and the south edge 167. On
the west and east edges the bit index falls from south to north, so beam 0
(``ing_data[31:0]``) and element 0 (``egr_data[31:0]``) are at the north
end of their spans, and neighbouring bits alternate between M4 and M6. The
ingress and egress pins lie at the height of the spine, between the north
and south partitions. On the south edge the clocks, resets and ``div_sync``
sit in the channel between the two south partitions, the register port
under ``u_beam2`` and the scan pins under ``u_beam3``, with indices rising
eastward.

Supplies
--------

VDD and VSS are pins on M7 only, the block's top supply layer. Each is 28
vertical straps, 0.544 um wide at a pitch of 10.8 um. The VSS straps are
centred at x = 2.540 + 10.8n um and the VDD straps 0.672 um east of them,
up to x = 294.140 and 294.812 um. They run from y = 0.531 to 230.589 um,
except the two eastmost straps of each net, which stop at y = 200.508 um
below the keep-out. Below M7 the block has its own grid: M6 straps at
5.4 um pitch, M5 straps over the standard-cell areas and the SRAMs, M1 and
M2 rails, and each partition's 42 M5 straps per net at 2.976 um pitch under
the M6 straps.

The block routes nothing above M7, so M8 and M9 are the chip's over the
whole block. The chip's grid joins the supply pins from M8, with horizontal
straps that cross the block and drop V7 vias onto every M7 strap they pass.
The block's drop was computed with each M7 strap held at the supply along
its whole length, so the drop along the straps between the chip's vias is
outside the block's figures. The chip's M8 pitch should keep it small.

IR drop
~~~~~~~

The requirement is a static drop of at most 3% per rail inside the block,
counted from its M7 supply pins. It is shared out as 2% to the top and 1% to
the partition, because the two drops add (the specification, section
Floorplan, Top level). The block thus leaves none of the 3% to the chip, and
the drop in the chip's grid down to the M7 pins comes on top of it. Drop was
computed at TT at the workload's power, with each partition copy drawing
the partition's 13.8 mW as the current of one instance and each SRAM its
Liberty's figure and 1.2 mW.

==========  ======  ====================  ====================  =================
Level       Limit   VDD                   VSS                   Run
==========  ======  ====================  ====================  =================
txbf        2%      0.51% (3.55 mV)       1.55% (10.8 mV)       release 1.3 run
txbf_beam   1%      0.15% (1.04 mV)       0.16% (1.11 mV)       release 1.3 run
==========  ======  ====================  ====================  =================

Both levels meet their shares, and with both added the worst rail drops
1.70% (VSS, 11.9 mV) against the block's 3%. The rows within 1.08 um of a
partition's north and south edges hold no cells, since the top's M5 straps
stop 1 um short of the partitions.

Clocks
------

==========  ===================================  ===========  ==================
Clock       Source                               Period       Setup uncertainty
==========  ===================================  ===========  ==================
core_clk    pin, from the chip                   0.8889 ns    26.67 ps
half_clk    core_clk / 2, inside the block       1.7778 ns    53.34 ps
qtr_clk     core_clk / 4, aligned by div_sync    3.5556 ns    106.67 ps
reg_clk     pin, asynchronous to core_clk        10 ns        300 ps
scan_clk    pin, shift mode only                 10 ns        300 ps
==========  ===================================  ===========  ==================

core_clk runs at 1.125 GHz and reg_clk at 100 MHz. Hold uncertainty is
10 ps on every clock, and cells and nets are derated by 5% early and late.
Each clock passes a mux that selects scan_clk in shift mode. The dividers,
which make half_clk and qtr_clk, sit with the muxes at the root of the tree,
midway between the partitions' clock pins. qtr_clk has no pin. It clocks
the ingress and egress ports, which are timed against the block's own
qtr_clk, kept in step with the neighbours' through ``div_sync``.

Insertion from each clock pin over both levels, in the clock-budget report
of the release 1.3 run, is given below. The divided clocks count
from the core_clk pin, and the two divider registers are left out.

==========  =========================  =========================  ==========  ===============
Clock       SS min / mean / max (ps)   FF min / mean / max (ps)   Skew, SS    Insertion limit
==========  =========================  =========================  ==========  ===============
core_clk    487.3 / 497.3 / 508.6      290.5 / 296.6 / 302.5      21.4 ps     600 ps
half_clk    477.7 / 513.6 / 538.1      269.8 / 292.0 / 309.6      60.4 ps     715 ps
qtr_clk     459.7 / 500.3 / 533.0      260.7 / 286.4 / 304.6      73.4 ps     715 ps
reg_clk     180.4 / 183.6 / 186.9      108.2 / 111.7 / 115.2      6.5 ps      none
==========  =========================  =========================  ==========  ===============

Skew is limited to 100 ps per clock, and every clock meets it at SS and FF.
Clock slew is limited to 60 ps at TT. In the release 1.3 run the top's
worst is 59.999 ps, 0.001 ps inside the limit, at the clock pin of
``u_combine.out_data[62]``, and the partition's is 24.3 ps.

Alignment to div_sync
~~~~~~~~~~~~~~~~~~~~~

``div_sync`` is a core_clk input that is 1 for one core_clk cycle, the cycle
whose ending edge is a rising edge of the neighbours' qtr_clk. Once aligned,
the block's qtr_clk rises at the core_clk edge that samples ``div_sync`` at
1, and half_clk rises at that edge and two core_clk cycles later. The chip
should pulse ``div_sync`` on every fourth core_clk cycle, and must pulse it
at least once after every core reset. Until a pulse has been seen and the
dividers agree with it, STATUS.aligned is 0 and the datapath stays idle,
whatever CTRL.enable says.

The dividers realign only by holding their count, one core_clk cycle at a
time and at most three times. Each hold stretches a divided-clock cycle by
one core_clk cycle, and no cycle is ever shortened. They realign only while
the datapath is idle, reset included. A pulse that disagrees with the
running phase while the datapath runs or drains sets STATUS.sync_error, and
the dividers keep their phase until the datapath is idle. They then
realign to the phase of the last pulse, which the block keeps as its
reference. The pin timing of ``div_sync`` is given under Port budgets.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous, and may be
pulses of any length, 0.5 ns included. Each is captured at once by a
two-stage synchronizer and released on its own clock, so core_clk must run
for the core domains to leave reset, and reg_clk for the register block.
The chip needs no timing relation between a reset and any clock at the pins.
Inside, the path from each reset pin to its synchronizer is bounded at one
period of the capturing clock, and core_rst_n had +295.8 ps of recovery
margin at SS in the release 1.3 run.

A core reset runs this sequence:

1. As ``core_rst_n`` falls, ``ing_ready`` and ``egr_valid`` fall and
   ``egr_data`` goes to 0, and within 4 core_clk cycles the core, half and
   qtr domains enter reset.
2. The dividers run for 8 more core_clk cycles, so every divided-clock
   register takes the reset and every SRAM enable is off, and then stop with
   half_clk and qtr_clk low.
3. The dividers restart at the 15th core_clk rising edge after
   ``core_rst_n`` rises, and 38 to 41 core_clk cycles later, while
   ``div_sync`` keeps its phase, the top's domains leave reset together,
   one core_clk cycle after a qtr_clk rising edge.

Each partition copy registers the domain reset twice on core_clk, so its
registers enter and leave reset two core_clk cycles after the top's own.
They leave it three core_clk cycles after the qtr_clk rising edge, and
their first qtr_clk edge out of reset is the same as the top's (the
interface manual, section Beam partition txbf_beam).

Any pulse gives the whole sequence with the same counts, and the core
domains stay in reset for at least 48 core_clk cycles, so the register
block always sees it. At power-up the park of step 2 puts the dividers in
step from an unknown state. Either reset
can be asserted alone, with these results.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``core_rst_n`` alone
     - ``reg_rst_n`` alone
   * - Reset
     - datapath, partitions, slope-table control, scatter buffers and
       egress, on core_clk, half_clk and qtr_clk
     - the register block on reg_clk
   * - Ports
     - ``ing_ready`` and ``egr_valid`` at 0, and a block that was leaving
       is cut short and must be discarded by the IFFT
     - ``csr_ack`` at 0, and a request seen during the reset is served
       after it
   * - Cleared
     - datapath state (idle, enable not armed), active table back to 0,
       the datapath's STATUS bits, STATUS.aligned
     - CTRL, GUARD, the low-word holding register and STATUS.access_error
   * - Kept
     - the contents of both slope tables
     - the datapath, both tables and their contents
   * - Effect on the other domain
     - the register block clears CTRL.enable when it sees
       STATUS.core_reset, and a datapath access in flight ends with
       access_error set
     - CTRL.enable falls, so a running datapath drains its complete blocks
       and goes idle, as after a disable
   * - Restart
     - write CTRL.enable 1 once STATUS.core_reset reads 0 and
       STATUS.aligned reads 1
     - write CTRL.enable 1

The register rules behind these results are in the interface manual,
sections Resets and Datapath states.

Port budgets
------------

An input's figure is the delay outside the block after the launching edge,
and an output's is the time the outside logic needs before the capturing
edge. Both count from the mean clock arrival at the block's port registers,
not from the clock pin. Every input is driven by a BUFx4_ASAP7_75t_R and
every output carries 4 fF in both modes, and every port has a buffer of its
own inside the block.

Functional mode:

.. list-table::
   :header-rows: 1
   :widths: 40 7 12 12 10 19

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Note
   * - ``ing_valid``, ``ing_sob``, ``ing_eob``, ``ing_data``
     - in
     - qtr_clk
     - 1780
     - 0
     - mapper two blocks away
   * - ``ing_ready``
     - out
     - qtr_clk
     - 1780
     - 0
     -
   * - ``egr_valid``, ``egr_data``
     - out
     - qtr_clk
     - 1600
     - 0
     - IFFT adjacent
   * - ``div_sync``
     - in
     - core_clk
     - 400
     - 0
     -
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - reg_clk
     - 4000
     - 0
     -
   * - ``csr_ack``, ``csr_rdata``
     - out
     - reg_clk
     - 4000
     - 0
     -
   * - ``scan_out``
     - out
     - core_clk
     - 100
     - 0
     - not read in this mode
   * - ``core_rst_n``
     - in
     - none
     - 888.9
     - no hold
     - bound to its synchronizer
   * - ``reg_rst_n``
     - in
     - none
     - 10000
     - no hold
     - bound to its synchronizer
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_clk``
     - in
     - none
     -
     -
     - held at 0

Shift mode:

.. list-table::
   :header-rows: 1
   :widths: 40 7 12 12 10 19

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Note
   * - ``scan_in``, ``div_sync``, ``ing_valid``, ``ing_sob``, ``ing_eob``,
       ``ing_data``, ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - scan_clk
     - 4000
     - 0
     -
   * - ``scan_out``, ``ing_ready``, ``egr_valid``, ``egr_data``,
       ``csr_ack``, ``csr_rdata``
     - out
     - scan_clk
     - 4000
     - 0
     -
   * - ``scan_mode``, ``scan_en``, ``core_rst_n``, ``reg_rst_n``
     - in
     - none
     -
     -
     - held at 1
   * - ``core_clk``, ``reg_clk``
     - in
     - none
     -
     -
     - held at 0

The mean clock arrivals at the port registers, from the port-arrival
report of the release 1.3 run (runs/port_arrivals.txt), are listed below.
The budgets count from those of qtr_clk, core_clk, reg_clk and scan_clk,
and three half_clk registers are also on port paths. At SS the port
registers lie within 36.1 ps of their clock's mean in functional mode
(core_clk) and within 32.4 ps in shift mode, as the report then read them.
Measured as sign-off measures, the figures are 23.5 ps (qtr_clk) and
32.1 ps (runs/top_22/port_arrivals_release_1_3.txt), as explained below.

==========  ==============  =========  =========  =========
Clock       Port registers  SS (ps)    TT (ps)    FF (ps)
==========  ==============  =========  =========  =========
qtr_clk     933             474.8      345.9      273.7
core_clk    4               501.7      370.5      294.2
half_clk    3               515.5      374.9      295.5
reg_clk     131             183.8      136.7      112.0
scan_clk    1,075           576.7      428.0      341.6
==========  ==============  =========  =========  =========

In the release 1.3 run every port meets its budget in both modes at SS, TT
and FF, with a minimum input delay of 0. The worst hold from an input,
timed in OpenSTA with the hand-off views of each corner and mode (the
top's netlist, SPEF and SDC view with the partition's Liberty view) in the
read-back of the release 1.3 run's build, is given below.

======  ==============================  ==============================
Corner  Functional mode                 Shift mode
======  ==============================  ==============================
SS      +81.8 ps (``div_sync``)         +17.2 ps (``scan_in[1]``)
TT      +56.2 ps (``div_sync``)         +13.9 ps (``scan_in[1]``)
FF      +40.4 ps (``div_sync``)         +8.8 ps (``scan_in[1]``)
======  ==============================  ==============================

The worst functional hold from an input is at ``div_sync`` because a
delay cell (HB4xp67) stands between the port and its input buffer. On the
routed database before the ECO, the shift-mode hold at FF from
``div_sync`` into ``u_clkrst.sync_pulse`` was +4.6 ps in the release 1.3
run, under the ECO's hold margin of 7 ps, and the shift step of the
ECO's first round inserted the cell (reproduced on a copy of that build).
The cell adds 52 ps at SS to every path from the port, so functional hold
reads +81.8 ps at SS, while setup from ``div_sync`` passes by +149.9 ps
at SS with its 400 ps input delay. In the fourth try of release 1.3 the same hold was
+10.1 ps before the ECO, since scan_clk reached the reference register
of the port budget 5.5 ps later there, so no cell was inserted and
functional hold read +22.5 ps. Both figures are correct, and the cell is
the intended repair of a shift-mode hold.

The port-arrival report measures each port register from the mean over
all of its clock's registers, as the port budgets count. Up to release
1.3 it read the netlist in OpenSTA alone, where the sign-off helper of the
SDC finds no LEF masters and so counts the SRAM and partition clock pins
into the mean. The four partition ``core_clk`` pins, due one partition
insertion delay early, pulled the core_clk mean at SS from 479.9 to 467.1
ps, and the report put the ``div_sync`` registers 36.1 ps from it, where
sign-off's port-skew check reads 23.2 ps. The report now reads the LEFs
first, as sign-off does, and reads 23.2 ps on the release 1.3 build. The
pin-spread and hold-class reports use the same sessions, and their figures
on that build are unchanged but for the hold slack of the top ports
in shift mode at SS and FF (+48.7 and +16.0 ps, against +48.5 and +15.3).

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, scan_clk runs, core_clk
and reg_clk are held at 0 and both resets are held at 1. scan_clk then
clocks every register of both levels through the clock muxes. Eight
registers of the top are on no chain: the two divider registers, which are
clocked at the root of the tree, and the six flip-flops of the reset
synchronizers, which have an asynchronous reset that no scan flip-flop of
the kit offers. Only shift is constrained and timed. With ``scan_mode`` at
1 and ``scan_en`` at 0, each scan_clk cycle is a capture cycle, in which
every register takes its functional input at the rising edge of scan_clk.
The interface manual, section Scan, gives what the ports then do, and the
bench checks it at 10 ns (run ``test=scan``). Capture is not constrained
or timed at speed. In functional mode ``scan_mode``, ``scan_en`` and
``scan_in`` are 0 and scan_clk is held at 0.

There are 38 chains, each from ``scan_in[c]`` to ``scan_out[c]``. Chains 0
to 5 are the top's own, and chain 6 + 8p + k is chain k of partition
``u_beam<p>``, which the top passes through with buffers and no inverter.
ASAP7's scan flip-flop has an inverting output, so a chain's output repeats
its input after the chain's length in scan_clk cycles, inverted when the
length is odd.

=====================================  ===========  ===========  =============
Chains                                 Level        Flip-flops   scan_out
=====================================  ===========  ===========  =============
0, 1, 3, 4                             top          516 each     true
2, 5                                   top          517 each     inverted
6 + 8p + k, for k = 0, 2, 5            partition    325 each     inverted
6 + 8p + k, for k = 1, 3, 4, 6, 7      partition    326 each     true
=====================================  ===========  ===========  =============

The chains hold 13,518 flip-flops, 3,098 in the top and 2,605 in each
partition copy, every register of the partition among them. The top has
one flip-flop more than in release 1.2, the egress's copy of the domain
reset (``u_clkrst.egress_rst_n``). The lengths are those that the release
1.3 run's scan shift simulation (``make scan-shift``) traced, and it
flushed every chain: the top's six on its placed database (901 cycles) and
the partition's eight on its scan-inserted and placed databases (710
cycles). The partition's lengths agree with those traced through the
routed databases of the release 1.1 run. The simulation has not been run
on the routed databases, nor on the partitions' chains through the top.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff``,
``txbf`` and ``txbf_beam`` each in a folder of its own, and reads every one
back at each corner and mode before it writes the manifest. The manifest
lists each file with its size and the source it was copied or written from,
and the worst setup and hold slack of each read-back beside the sign-off
run's own.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - View
     - Corner
     - Mode
     - Made from
   * - GDS
     - none
     - none
     - the top's layout of the release 1.3 run (ECO) with the partition's
       of the same run
   * - LEF abstract
     - none
     - none
     - outline, signal pins, M7 supply pins and obstructions, from the
       routed database
   * - Liberty, SS
     - SS, 0.63 V, 100 C
     - func
     - one session with SS alone, on the SS extraction
   * - Liberty, TT
     - TT, 0.70 V, 25 C
     - func
     - one session with TT alone, on the TT extraction
   * - Liberty, FF
     - FF, 0.77 V, 0 C
     - func
     - one session with FF alone, on the FF extraction
   * - sign-off netlist
     - all
     - both
     - the routed netlist
   * - SPEF
     - one file each for SS, TT and FF
     - both
     - the sign-off extraction of each corner
   * - SDC, func
     - one file each for SS, TT and FF
     - func
     - the block's functional constraints, with the port delays resolved
       on the routed layout at that corner
   * - SDC, shift
     - one file each for SS, TT and FF
     - shift
     - the block's shift constraints, resolved in the same way
   * - crossing-skew report
     - SS and FF
     - func
     - section Crossing skew

Each Liberty view is written from the functional constraints without the
driving cell on the clock port, because the model builder would otherwise
count that cell's delay into every arc. Each is written with its own corner
alone loaded, because with several corners in one session every view takes
the slow corner's clock-to-output and hides hold at the chip. The top's
view of a corner reads the partition's view of the same corner. The Liberty
views cover functional mode only, with ``scan_mode``, ``scan_en`` and
``scan_in`` at 0 and scan_clk stopped. Shift mode is timed from the
netlists, the SPEF and the shift constraints.

ASAP7 has one set of RC rules, so the three SPEF files of a sign-off run
are identical.

Constraints
~~~~~~~~~~~

Each level has six SDC views, one for each corner and mode, named after
the level, the corner and the mode (``txbf_slow.func.sdc``,
``txbf_beam_fast.shift.sdc``). Each is plain SDC in ps and fF, as its
``set_units`` line states. It sources no file and calls no procedure of the
sign-off tool, so it can be read by any timer together with the routed
netlist and the SPEF of its corner. The views and figures in this section
are those that ``make handoff`` wrote and read back on the build of the
release 1.3 run.

A view holds every constraint of the level's SDC for its mode: the clocks,
the clock uncertainties, the derates, the driving cell and the loads, the
case analysis, the input and output delays and, in the top's functional
mode, the maximum delays and hold false paths of the resets and of the
reg_clk crossings. Every clock is propagated. At the top, half_clk and
qtr_clk are generated on the outputs of their clock muxes, which are named
by their pins in the routed netlist. The comments of the project's SDC are
not carried over.

The project's SDC counts each port budget from the clock's arrival at one
port register, the one nearest the mean, which the SDC helper of the
sign-off tool finds on the layout. That register and its arrival differ
from corner to corner, so the views give the budgets as numbers, one set
for each corner. Each delay is the budget of section Port budgets plus
(input) or minus (output) the clock latency below, early for ``-min`` and
late for ``-max``. OpenSTA counts a generated clock's latency at its mux
output into every port delay on that clock as source latency, so for the
top's qtr_clk that part is left out of the figure. A view reproduces sign-off only at its own
corner, and each corner must be timed with its own view.

==========  =====  ========  ==================  ==================  ==================
Level       Mode   Clock     SS early/late (ps)  TT early/late (ps)  FF early/late (ps)
==========  =====  ========  ==================  ==================  ==================
txbf_beam   func   core_clk  184.352 / 211.594   135.668 / 155.440   108.477 / 124.243
txbf_beam   func   half_clk  203.678 / 231.816   149.368 / 169.590   118.335 / 134.143
txbf_beam   func   qtr_clk   204.281 / 233.542   149.515 / 170.636   118.102 / 134.177
txbf_beam   shift  scan_clk  188.570 / 216.181   138.253 / 158.951   110.322 / 126.615
txbf        func   core_clk  467.307 / 531.895   345.476 / 391.945   274.521 / 310.512
txbf        func   qtr_clk   273.990 / 316.622   206.057 / 237.020   167.223 / 190.612
txbf        func   reg_clk   168.775 / 198.419   125.804 / 147.030   103.211 / 120.274
txbf        shift  scan_clk  551.688 / 629.131   408.723 / 464.461   325.403 / 369.090
==========  =====  ========  ==================  ==================  ==================

``make handoff`` writes each view in an OpenSTA session that reads the
level's routed netlist, the sign-off SPEF of the corner and the project's
SDC with the helper, as sign-off does, and writes the constraints with
``write_sdc``. A scripted step then makes these changes to the written file:

* Each delay that ``write_sdc`` gives with a reference pin becomes a number
  on the clock alone, as above.
* ``write_sdc`` names the clock of ``set_clock_uncertainty`` bare, which
  another timer can take for the port of the same name, so the name is
  wrapped in ``get_clocks``.
* ``write_sdc`` merges the equal cell and net derates into one line without
  a type, which is split again into the two lines of the project's SDC.
* ``set_units`` is added.

The output of ``write_sdc`` is kept in the hand-off folder under ``work``.
Inter-clock hold uncertainty comes out as one line for each pair of edges,
and the driving cell with an input transition of 0, which is the default.

The read-back refuses a view that has a ``source`` line or names the
procedures of the SDC helper. It runs without the helper, checks that none
of its procedures is defined before or after the view is read, and fails if
the view sources a file while it is read or leaves a clock ideal. Its worst
slacks with each view, on the build of the release 1.3 run, agree with
the sign-off runs within 0.001 ps, which is the rounding of the written
delays. A gap over 1 ps fails ``make handoff``.

=========  =======  =====  ==========  ================  ==========  ===============
Level      Corner   Mode   Setup (ps)  Sign-off (ps)     Hold (ps)   Sign-off (ps)
=========  =======  =====  ==========  ================  ==========  ===============
txbf_beam  SS       func   29.938      29.938            31.402      31.402
txbf_beam  SS       shift  5225.288    5225.288          31.402      31.402
txbf_beam  TT       func   113.923     113.924           18.720      18.720
txbf_beam  TT       shift  5373.153    5373.153          18.720      18.720
txbf_beam  FF       func   154.890     154.890           10.376      10.376
txbf_beam  FF       shift  5434.687    5434.687          9.044       9.044
txbf       SS       func   63.015      63.015            28.565      28.565
txbf       SS       shift  4750.007    4750.006          17.188      17.187
txbf       TT       func   239.400     239.400           14.228      14.228
txbf       TT       shift  4975.588    4975.589          13.906      13.906
txbf       FF       func   289.091     289.090           7.122       7.122
txbf       FF       shift  5100.177    5100.177          7.106       7.106
=========  =======  =====  ==========  ================  ==========  ===============

Beyond the worst slacks, on the signed-off build of release 1.0, the worst
path into every endpoint reached from an input and into every output was
timed with the project's SDC and the helper and again with the view, at
each level, corner and mode (2,258 to 2,350 paths each). Every slack agreed
within 0.001 ps. This comparison has not been repeated on releases 1.1 to
1.3.

Crossing skew
-------------

Timing on the block's Liberty views cannot see its internal crossings
between core_clk and the divided clocks, so their clock skew is a named
hand-off item. The limit is 60 ps either way at every crossing register
pair, at SS and at FF. The report times the whole hierarchy in OpenSTA
from the sign-off netlists and SPEF of both levels with the functional
constraints, and takes the capture arrival minus the launch
arrival at each pair's clock pins (the mean of early and late latency). It
is made by ``make reports``. The two divider registers make the divided
clocks and are left out by name, and sign-off times their paths.

The crossing-skew report of the release 1.3 run, on the sign-off netlists
and SPEF of both levels, covers 4,672 pairs at each corner, 4,508 of them
inside a partition and 164 inside the top. Every pair is within the limit.

======  ====================  =====  ==========  =======
Corner  Direction             Pairs  Worst       Result
======  ====================  =====  ==========  =======
SS      core_clk to half_clk  3,453  +41.6 ps    pass
SS      half_clk to core_clk  380    -40.6 ps    pass
SS      core_clk to qtr_clk   286    +39.6 ps    pass
SS      qtr_clk to core_clk   553    -41.0 ps    pass
FF      core_clk to half_clk  3,453  -14.8 ps    pass
FF      half_clk to core_clk  380    -10.2 ps    pass
FF      core_clk to qtr_clk   286    -27.3 ps    pass
FF      qtr_clk to core_clk   553    -9.9 ps     pass
======  ====================  =====  ==========  =======

The top's own core_clk registers, in the clock and reset unit, are clocked
20 ps ahead of the tree's insertion target, since they exchange data with
the top's divided-clock registers, whose trees arrive early once routed.
In release 1.1, aimed at the target, the domain-reset register
``u_clkrst.core_reset_n`` came 60.7 ps after ``u_egress.egr_data[319]``
at SS. The report is committed with the other reports of the run (the
crossing-skew report of the project's reports).

Estimates
---------

The SRAM model ``fakeram_256x64`` is typical only. It has a typical Liberty
view and a LEF abstract, and no layout. These figures therefore are
estimates:

* Timing at SS and FF on every path that touches an SRAM, in the block's
  Liberty views and in the release 1.3 run's slack. The constraints derate
  the typical view by 10% at both corners.
* The block's power at the workload, 87.3 mW in the release 1.3 run, of
  which 82.2 mW is in the macros (the four partition copies at 13.8 mW each
  and the ten SRAMs at their Liberty's figure and 1.2 mW each) and 5.1 mW
  in the top's own cells.
* The top's IR drop (section IR drop), which is computed from that power.

The GDS holds each of the ten SRAMs as an empty cell named
``fakeram_256x64``, so DRC and LVS of the release 1.3 run saw no SRAM
layout.

Open items
----------

==============================  ==========================================  =======  ===============
Item                            Figure                                      Limit    Source
==============================  ==========================================  =======  ===============
R5, clock wire off layers       188.3 um at the top, 16.4 um in partition   0        release 1.3 run
==============================  ==========================================  =======  ===============

R5 counts clock wire below the clock layers beyond the stubs and the short
leaf pieces. At the top, 145.6 um of the 188.3 um lies on M4 on two nets
between tree buffers, ``clknet_3_0_0_clk_qtr`` (79.9 um) and
``clknet_0_clk_reg`` (65.8 um), in the channel between the table SRAMs and
the first scatter SRAM, beside the SRAM row. The global router's overflow
iterations route them below their clock layers (runs/top_r5_guides.rst).
The rest of the top's figure, 42.7 um, and the partition's 16.4 um are
pin access, where the router reaches a buffer's, mux's or partition's pin
from beside it. The partition's pieces are 2.64 um or less, and the top's
include 8.9 um of the core_clk port net on M4 at the pin face
(runs/release_1_3.rst). R5 is not a sign-off check. It stands, with its
cause, in the block's list of open items, and is not waived.

Known weaknesses
----------------

Each weakness below is listed until a test or a fix removes it.

* Three mutants survive the bench. The read capture of a
  second-beat scatter SRAM, with its output inverted, flips once between
  capture and the egress's sample and so reads correctly. The second reset
  register of partition u_beam1 stuck at 1 cannot be seen at the top's
  ports. Only u_beam0's valid and first flags leave the partitions, and the
  top's reset sequence holds the partitions' inputs idle for 8 qtr_clk
  cycles or more before the release, so their valid chains are empty by
  then. Bit 1 of the reset release counter is equivalent, since only bit 5
  is read and it rises in the same cycle.
* The scan-mode capture run assumes four lanes and is not among the
  three-lane runs. Its egress timing is a simulated figure that the
  interface manual states for one stimulus only. Its four passes with
  ``div_sync`` running from before the reset release check the register
  block, the ingress and the design's assertions, and leave the egress
  unchecked, since it is not specified at those phases.
* Icarus takes the else branch of an ``if`` whose condition is unknown, so
  the four-state run can resolve a register that the netlist would leave
  unknown. The clock and reset unit, whose sequencer the run exists for, is
  run again as generic gates from Yosys in the power, pulse and regidle
  cases, but the rest of the top and the partitions are simulated as RTL
  alone. The regidle case puts a swap in the register block's power-up
  command fields and no other command.
* The hand-off SDC views depend on the text that OpenSTA's ``write_sdc``
  gives and on its path tags, and a change in either stops the hand-off
  with an error. In release 1.3 the top's generated clocks are named by
  auto-named mux pins, so the views fit only the routed netlist they came
  with. The head of main names them on the kit cells of the clock mux
  wrapper under fixed names (run top 22), not yet through a release. No
  timer other than OpenSTA has read the views.
* The three-lane build passes the bench but is not taken through the flow.
* The clock nets keep the minimum width with double spacing, because the
  kit forbids the planned double width on M4 and M5.
* Timing-driven global placement of the top aborts inside the resizer, so
  the top is placed without it and repaired after (a tool fault, recorded
  in runs/top_place.rst). ``insert_buffer`` after global route stops with a
  floating-point exception in the legalizer unless the detailed placer has
  run in the session, so the top's route stages run it first.
* The two divider registers of the top are outside the scan chains. They
  are clocked at the root of the tree, several hundred ps ahead of any
  chain neighbour. The crossing-skew and clock-budget reports leave them
  out by name and say so.
* The partition's shift constraints put one clock on its three pins and
  cannot state the pin-skew budget. Its scan hops from core_clk into
  qtr_clk are padded for the derate that the budget leaves out, and flat
  timing checks the rest. The thinnest flat hold, +0.6 ps at FF in shift
  mode, is a path inside partition copy u_beam2 from core_clk into
  half_clk registers. The partition's own shift-mode hold is +9.0 ps.
* An incremental global route after a legalization reroutes hundreds to
  thousands of nets and can put a net between tree buffers on the signal
  layers even with every clock cell held, so both levels route globally
  once more after it. The full route itself puts some trunk nets below
  their clock layers, in the iterations that remove its overflow
  (runs/top_r5_guides.rst). These were ``clknet_3_5__leaf_clk_half`` in
  the release 1.2 run (33.1 um of guides below M5, which the ECO's route
  happened to take back), and clknet_3_0_0_clk_qtr and clknet_0_clk_reg in
  the release 1.3 run (145.6 um of wire on M4).
* The partition's ECO routes again on its guides, with every signal wire
  destroyed, if its detailed route stops with DRT-1231. No partition run
  has taken that path yet, and at the top the same retry stopped at 320
  violations (release 1.4 run), so it may not converge.
* The top ECO's detailed route stopped with DRT-1231 on
  u_egress.egr_data[15]/SE, a cell that the ECO had not touched, in some
  sessions and not in others on the same database. The route step then
  destroys the wires of that cell's nets and routes again, up to four
  times. Why the pin loses its access points was not traced.
* The top ECO's far-leaf cut at 15 um added 14 leaf buffers in the release
  1.2 run, and the first round's hold fell to +5.9 ps in shift mode at FF
  before the second round repaired it. Its setup at SS read -21.1 ps on
  the domain reset into the egress until the second round's sizing.
* The flows' own reports with both corners loaded mix the corners' latency
  of the divided clocks, so the top's final report is not used. Sign-off
  and flat timing read one corner a session.
* The partition's ECO no longer repairs slew, since repair_design there
  buffered nets whose extracted slew was far inside the limit, for a reason
  not found. Slew is judged on the ECO's extracted report and at sign-off.
* The egress's reset copy needs about 50 ps of hold padding at FF, since
  the top's core_clk registers are clocked ahead of the qtr_clk registers
  there, and a delay cell stands at its output.
* The HB delay cells that the hold repairs now use are barred by the
  platform with every xp67 cell. DRC and LVS of the release 1.3 run passed
  with them.
* The top's clock slew at TT is 59.999 ps in release 1.3, at the clock
  pin of ``u_combine.out_data[62]``, against the limit of 60 ps (release
  1.2: 49.2 ps). It passes by 0.001 ps, so a small change to the top's
  tree or placement can fail it. The cause was an SRAM clock pin on each of
  the four slowest leaves. The head of main gives every SRAM its own leaf
  buffer and reads 23.9 ps in run top 22, not yet through a release.
* Hold at FF at the top is +7.1 ps in both modes in release 1.3 (release
  1.2: +10.3 ps), above the target of +5 ps. The repairs' margins are now
  derived from the constraints rather than stacked on them.
* ``insert_buffer`` stops with EST-0104 on global-route parasitics, so the
  top's shift stage estimates from the placement before each insertion.
* The pin trim by sizing costs a timing update of the whole top for each
  size tried, about 12 minutes a copy after the tree.
* The shift-mode trim of the three scan-clock mux inputs has one cell a
  mux, common to the four copies, so it cannot remove the copies' own
  differences (up to 5.7 ps in one pair of pins' skew at FF in the fourth
  try of release 1.3), and flat shift-mode hold passes by 0.6 ps in the
  release 1.3 run. Its hold budgets for the partition's paths between
  trees are fixed numbers in the flow, taken from the fourth try's flat
  timing. A change to the partition or to the top's clock branches needs
  them taken again. Run top 22, with the head's new clock tree, showed it:
  flat shift-mode hold read -0.3 ps at FF there, and the budget into
  half_clk at FF fell from 2.1 to -3.6 ps, since the scan clock's paths to
  the three trees now part before the long wire to the clock root
  (runs/top_22_clocks.rst). A common buffer at the root took it to +3.0
  ps in run top 23, with the budgets still those of the fourth try.
* Cutting the far leaves in the detail stage, ahead of its full global
  route, left R5 at the top unchanged in its cause. The global route there
  itself keeps clknet_3_0_0_clk_qtr's east-west runs on M4 (118 um of
  guides in the fourth try), in the iterations that remove its overflow.
* The release 1.3 run's first ``make signoff`` was stopped in the top's
  sign-off by the end of a session, and the second ran on the same build.
  No flow stage ran twice, but the run is two invocations, not one.
* The SRAM model is typical only, so every figure on a path through an
  SRAM, and the chip's power and IR drop, are estimates, as listed in
  section Estimates.
