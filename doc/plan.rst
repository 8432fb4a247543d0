Plywood-TXBF plan
=================

Plywood-TXBF is the transmit beamformer of one carrier and sixteen antenna
elements. It takes four beams of frequency-domain subcarriers from the
layer mapper, multiplies each beam by a phasor per element that is linear
in both the element index and the subcarrier index (a spatial DFT column
and a true-time-delay ramp in one product), sums the four beams per
element, and hands sixteen element streams to the IFFT in the IFFT's grid
order. The radio unit uses eight instances, one for each 16 elements and
carrier. The block is built in ASAP7 at a 1.125 GHz core clock and signed
off at SS (0.63 V, 100 C) and FF, in functional and scan-shift modes.

What is seen at the ports and registers is specified in the interface
manual. This manual gives the arithmetic, the units, the clocking, the
floorplan and the budgets that the implementation is held to.

Levels and units
----------------

The beam partition ``txbf_beam`` is hardened once and placed four times.
The top level ``txbf`` holds the four partitions, ten SRAMs and the spine
logic.

==========  ====================  =========  ==================================================
Level       Unit                  Clock      Function
==========  ====================  =========  ==================================================
txbf_beam   input stage           qtr_clk    captures subcarrier and coefficients, applies gain
txbf_beam   phase accumulator     core_clk   running spatial step and element phases
txbf_beam   ramp lane (L copies)  core_clk   phasor lookup, three-multiplier product, rounding
txbf_beam   output stage          half_clk   even/odd collection onto the 256-bit bus
txbf        clock and reset unit  core_clk   scan clock muxes, dividers, div_sync, resets
txbf        ingress               qtr_clk    handshake, block counter, marker checks, cadence
txbf        slope tables          qtr_clk    two 256x64 SRAMs, prefetch, swap
txbf        register block        reg_clk    register port, command crossing to qtr_clk
txbf        combine               half_clk   four-beam sum and rounding per element
txbf        scatter buffers       half_clk   eight 256x64 SRAMs, ping-pong of two blocks
txbf        egress                qtr_clk    grid-order read, guard and DC nulls
==========  ====================  =========  ==================================================

The lane count ``txbf_pkg::LANES`` (L) is 4 or 3. Throughput is one
subcarrier per beam every 16/L core cycles, against the 177 M subcarriers
per second that a 200 MHz carrier needs (4.4 ns, or 5.0 core cycles). Four
lanes give 281 M/s and three give 211 M/s.

The lane count was set by a trial of both values through placement. Four
lanes placed at 34,635 cells and three at 36,103, because the three-lane
schedule needs a reorder buffer and a copy of the running phase in every
lane, which outweigh the lane it saves. Both met timing at placement, so
four lanes, which come nearer the estimate of 25,000 cells and have the
shorter latency, are built (``txbf_pkg::LANES = 4``). The three-lane RTL is
kept and passes six bench runs in continuous integration (``make
bench-lanes3``), but it is not taken through the flow. Its latency is 181
or 182 qtr_clk cycles, depending on where subcarrier 0 falls in the
three-lane cadence.

Arithmetic
----------

All values are two's complement unless stated. ``>>>`` is an arithmetic
right shift, ``sat16`` limits a value to -32768 to 32767, and "mod 2^24"
keeps the low 24 bits.

Gain. The input stage scales subcarrier x = (xi, xq) by the block's gain
g (unsigned Q2.14)::

    yi = sat16((g * xi + 2^13) >>> 14)
    yq = sat16((g * xq + 2^13) >>> 14)

Running spatial step. For subcarrier k of a block (k = 0 to 127, in
arrival order)::

    phi(0) = step
    phi(k) = (phi(k-1) + slope) mod 2^24

Element phase. For element n (0 to 15)::

    theta(n, k) = (n * phi(k)) mod 2^24

Phasor. The top ten bits of the phase select the phasor, with no rounding
of the lower bits. Quadrant q = theta[23:22] and index a = theta[21:14].
A quarter-wave table of 257 entries holds::

    S[i] = min(32767, round(32768 * sin(2 * pi * i / 1024))),  i = 0 to 256

where round takes halves away from zero (no entry is a half). S[256] is
the clamped value +1.0, and S[0] is 0. Cosine c and sine s follow from the
quadrant:

===  ==============  ==============
q    c               s
===  ==============  ==============
0    S[256 - a]      S[a]
1    -S[a]           S[256 - a]
2    -S[256 - a]     -S[a]
3    S[a]            -S[256 - a]
===  ==============  ==============

So phase 0 gives c = 32767 and s = 0, and every quarter turn gives an
exact +/-32767 on one axis and 0 on the other. The phase resolution is
1/1024 of a turn (0.35 degrees), the worst phase error 0.35 degrees, and
the worst amplitude error of the table half an LSB.

Lane product. The complex product z = y * (c + j s) is formed with three
real multipliers::

    k1 = c * (yi + yq)
    k2 = yi * (s - c)
    k3 = yq * (c + s)
    zi = k1 - k3          = yi * c - yq * s
    zq = k1 + k2          = yi * s + yq * c

All sums are exact (17-bit operands, 34-bit results), so the three-
multiplier form gives the same integers as the four-multiplier one. The
element sample is::

    ei = sat16((zi + 2^14) >>> 15)
    eq = sat16((zq + 2^14) >>> 15)

Combine. For each element the four beams' samples are summed at 18 bits
and rounded to 16::

    oi = (e0i + e1i + e2i + e3i + 2) >>> 2

and the same for Q. The result always fits 16 bits, so no saturation is
needed. A single beam at full scale therefore leaves at a quarter of full
scale, and the gain (up to 4.0) restores the level.

Grid order. Bin j of the IFFT grid holds subcarrier (j + 64) mod 128.
Bin 0 and the guard bins (interface manual, GUARD) are zero.

The reference model in ``model/`` implements exactly these steps and
produces the testbench's stimulus and expected egress.

The phasor table follows the quarter-wave sine table of the QDDFS in "A
Frequency-Agile Single-Chip QAM Modulator with Beamforming Diversity",
section III.D, Frequency Translator with Four-Channel Beamforming
Diversity, and the product uses the three-multiplier form of a complex
multiplication in place of the four-multiplier form given there in section
II.

Clocks, resets and modes
------------------------

=========  ==================================  ==========  =============================================
Clock      Source                              Period      Domain
=========  ==================================  ==========  =============================================
core_clk   pin                                 0.8889 ns   phase accumulator, lanes, clock and reset unit
half_clk   core_clk / 2, generated at the top  1.7778 ns   partition outputs, combine, scatter buffers
qtr_clk    core_clk / 4, generated at the top  3.5556 ns   ingress, slope tables, egress, partition inputs
reg_clk    pin, asynchronous                   10 ns       register block
scan_clk   pin, shift mode only                10 ns       every register in shift mode
=========  ==================================  ==========  =============================================

Clock and reset unit
~~~~~~~~~~~~~~~~~~~~

Each clock passes a ``txbf_clkmux`` that selects scan_clk when
``scan_mode`` is 1, so in shift mode scan_clk drives the core, half, qtr
and reg trees and the dividers are bypassed. In functional mode the core
mux output is the root of the core tree.

The divider is a two-bit phase counter on core_clk and two flip-flops that
form half_clk and qtr_clk. A phase value of 0 marks the core cycle that
starts at a qtr_clk rising edge. qtr_clk is high in phases 0 and 1 and
half_clk in phases 0 and 2. The flip-flops feed the half and qtr clock
muxes, and each divided clock is created on its mux output, a cell after
its divider register. Each mux is an AO22 kit cell with an inverter on its
select, instantiated under fixed names (``u_mux`` and ``u_select`` in each
``txbf_clkmux``), so that the constraints name the generated clocks' pins
(``u_clkrst.u_half_mux.u_mux/Y`` and ``u_clkrst.u_qtr_mux.u_mux/Y``) in
every netlist from synthesis to the routed one.

The divider realigns to ``div_sync`` only by holding its count. A reference
phase counter is loaded by every ``div_sync`` pulse. While the datapath is
idle and a pulse has been seen since the last core reset, the phase
counter holds whenever it disagrees with the reference, one core cycle at
a time, until the two agree. Each hold stretches the current divided-clock
cycle by one core cycle, and at most three holds are needed. While the
datapath is running or draining the counter never holds, and a pulse that
finds the phase counter away from 0 sets the sync error.

The partitions receive the phase as ``div_phase``, one cycle ahead, so
that the value they sample at an edge is the phase of the cycle that the
edge starts. During a realignment the datapath is idle, and ``div_phase``
may be wrong for those cycles.

``core_rst_n`` is captured by a ``txbf_rst_sync`` (asynchronous assertion,
two-stage release) and then passed through a ``txbf_sync``, so the reset
request reaches the sequencer synchronously at both edges. The sequencer
shifts the request into a 16-bit history register and is busy while the
request or any bit of the history is 1. It:

1. asserts the domain reset at the first core edge of the request;
2. lets the dividers run for 8 more core cycles, so every half and qtr
   register takes the reset at two edges at least and every SRAM enable is
   off;
3. then loads the phase counter with 3, which parks half_clk and qtr_clk
   low, for as long as bit 9 of the history is 1. The load cannot shorten a
   pulse that matters, because the SRAMs are idle and every register is in
   reset;
4. restarts the dividers once the last cycle of the request has passed bit
   9, at the 15th core edge after ``core_rst_n`` rises, and releases the
   domain reset 32 core cycles after the history has emptied, at an edge
   where the sampled phase is 1, one core cycle after a qtr_clk rising
   edge. That edge is the 53rd to 56th after ``core_rst_n`` rises.

A request of any length passes through the whole history, so any pulse
gives the whole sequence with the same timing from the rise of
``core_rst_n``. The power-up contents of the history are shifted out ahead
of the request, so neither the park nor the length of the reset depends on
them. Every other register of the sequencer and the divider is loaded with
a constant while the sequencer is busy, so a four-state simulation resolves
them from an unknown start. The domain reset reaches
the partitions as ``rst_n`` and the top's own registers as core_clk data,
and every register outside the synchronizers resets synchronously, because
ASAP7's scan flip-flops have no asynchronous reset.

The egress takes the domain reset through a core_clk register of its own,
placed among its 63 synchronous resets, so that their fanout has a whole
core cycle. The copy changes two core cycles after a qtr_clk edge, so the
egress leaves reset at the same qtr_clk edge as with the domain reset
itself, and enters it one core cycle later, while the port reset already
holds ``egr_valid`` at 0. The egress's 512 data registers take no reset:
the top drives ``egr_data`` as the data registers ANDed with ``egr_valid``,
so the port is 0 in every cycle in which ``egr_valid`` is 0, as the
interface manual requires, and the registers themselves load 0 at the
first qtr_clk edge after ``read_stage_valid`` is reset.

Each partition registers ``rst_n`` twice on core_clk, once beside the pin
and once ahead of its units, so that the pin drives a single register and
the fanout to the 270 synchronous resets of the output, step and input
units has a whole core cycle. The partition's registers therefore enter
and leave reset two core cycles after the top's. The release reaches them
at the edge that starts phase 3, which is neither a half_clk nor a qtr_clk
edge, and their first qtr_clk edge out of reset is the same as with the
pin alone, so the latency from a release to the first accepted transfer
does not change. Before the park they still take the reset at one qtr_clk
edge at least, and at every divided edge after the restart.

``reg_rst_n`` is captured by a ``txbf_rst_sync`` on reg_clk and resets the
register block synchronously.

Crossings
~~~~~~~~~

Core, half and qtr clocks are synchronous, and every path among them is
timed in one core cycle with no multicycle path. Data launched on core_clk
towards a divided clock is held by the core side until the capturing edge.

The register block crosses to qtr_clk through one command channel with a
four-phase handshake. The register block holds the command (table read,
table write, BLOCK read, swap, clear) and its address and data steady, and
raises a request level. The qtr side synchronizes the request, performs
the command, registers any read data and raises its acknowledge level,
which the register block synchronizes. The read data is stable while the
acknowledge is high, so it crosses as a qualified signal. Single-bit
levels cross through ``txbf_sync`` (CTRL.enable to qtr_clk, STATUS bits and
the core reset to reg_clk). GUARD crosses bit by bit through ``txbf_sync``,
and the qtr side takes a new value only when two successive samples
agree, so a mixture of old and new bits is never used.

Modes
~~~~~

In shift mode ``scan_mode`` and ``scan_en`` are 1 and scan_clk is the only
clock of either level. Each partition has 8 chains and the top 6, and the
top brings every chain to its own pins (chain 6 + 8p + k is chain k of
partition p).

Top-level units
---------------

Ingress. The ingress register takes ``ing_data``, ``ing_sob`` and
``ing_eob`` with every accepted beat. A state machine holds the datapath
state (idle, fetch, running, draining). Fetch reads block 0's four entries
from the active table and then raises ``ing_ready``. In running, beats are
dropped until the first ``ing_sob``, and from then on a subcarrier counter
and a block counter (modulo 64) set the block boundaries and check the
markers. The ingress feeds the four partitions with the subcarrier, the
block-start flag and the current block's coefficients of each beam.

Slope tables. Two ``txbf_sram_256x64`` on qtr_clk. The prefetch reads the
four entries of the next block from the active table in the four qtr_clk
cycles after subcarrier 64 is accepted, into next-block registers, which
move to the current-block registers at the block boundary. Table commands
from the register block use the shadow table.

Combine. The north band adds the two north beams (0 and 1) and the south
band the two south beams (2 and 3), element by element, in one half_clk
stage. The final add and rounding follow in a second stage between the
SRAM pairs.

Scatter buffers. Eight ``txbf_sram_256x64`` on half_clk. SRAM m holds
elements 2m and 2m + 1 of a subcarrier at address {bank, subcarrier},
where the bank is the block's parity. A subcarrier's first half-clock beat
(elements 0 to 7) is written into SRAMs 0 to 3 and its second beat into
SRAMs 4 to 7. SRAMs 0 to 3 write in the half_clk cycle that starts at a
qtr_clk rising edge and read in the other, and SRAMs 4 to 7 the opposite.
Each wrapper has a one-word write holding register, used when a write
arrives in the read cycle (at three lanes), and a read capture register.

Egress. Once a block's last subcarrier is written, the reader runs 128
qtr_clk cycles, one bin per cycle in grid order. For each bin that is
neither DC nor a guard, all eight SRAMs are read at {bank, subcarrier}
within the qtr cycle, and the egress register presents the 16 elements at
the next qtr_clk edge. The writer keeps ``ing_ready`` low rather than
accept a subcarrier whose scatter word in the bank is still unread.

Pipeline and latency
--------------------

A block is 128 subcarriers. Its egress can begin only once its last
subcarrier is in the scatter buffer, so the latency from the first
subcarrier in to the first sample out is the filling time plus the
pipeline. At four lanes and full rate the budget in qtr_clk cycles is:

==================================================  ======
Step                                                Cycles
==================================================  ======
filling the block (127 intervals)                   127
ingress register and partition input stage, gain    3
phase accumulator and lanes (about 14 core cycles)  4
output stage and half-clock bus to the combine      1
combine, write alignment and scatter write          2
read start, SRAM read, read capture, egress         3
total                                               140
==================================================  ======

The limit is 144 at four lanes. At three lanes filling takes 170.7 cycles
(three subcarriers in four cycles) and the limit is 190.

Because the reader starts a block as soon as it is complete and reads one
bin per qtr_clk cycle, every address of a bank is read at least 60 qtr_clk
cycles before the block after next can rewrite it. So at full rate the
writer interlock never holds ``ing_ready`` low, and four lanes sustain one
subcarrier per qtr_clk cycle with no bubble.

Floorplan
---------

Size
~~~~

The first estimate was 25,000 cells for a partition and 13,000 for the top's
own logic, about 113,000 with four partitions. Synthesis gives 36,327 and
14,856 standard cells, 160,164 with four partitions. The table counts the
synthesized netlists by unit (the unit-size report, ``make unit-size``):
flip-flops and SRAMs by their instance names, and each logic cell with the
unit whose registers its output cone reaches most often.

=========  =====================  ==========  ====  ======  ======
Level      Unit                   Flip-flops  SRAM  Logic   Total
=========  =====================  ==========  ====  ======  ======
txbf_beam  input stage            301         0     2,914   3,215
txbf_beam  phase accumulator      291         0     1,283   1,574
txbf_beam  ramp lanes (four)      1,368       0     28,269  29,637
txbf_beam  output stage           643         0     1,249   1,892
txbf_beam  total                  2,603       0     33,724  36,327
txbf       clock and reset unit   44          0     96      140
txbf       ingress                169         0     567     736
txbf       slope tables           781         2     2,618   3,401
txbf       register block         178         0     539     717
txbf       combine                804         0     5,075   5,879
txbf       scatter buffers        533         8     1,501   2,042
txbf       egress                 596         0     1,348   1,944
txbf       total, own             3,105       10    11,751  14,866
=========  =====================  ==========  ====  ======  ======

The totals include the cells that tie the scan outputs (9 and 7), and the
top's includes its ten SRAMs. The partition is larger than estimated
because of its 14 products of 17 by 16 bits, three in each lane and two in
the input stage, which take about 20,300 cells (56%). Synthesis runs with
no adder map, since the kit's full and half adders gave slow carry chains
at the core clock, so each carry-save bit takes two XOR2 or XNOR2 cells and
a MAJx2 where a full adder would be one cell, about 5,500 cells more. The
products are registered in carry-save form (63 flip-flops each against 34
for a resolved product), the phasor table is read twice in every lane from
logic, and the only flip-flop, DFFHQNx1, needs an inverter for a true
output (641 of them) and gates for each bit with an enable or a
synchronous reset. At the top the combine holds 40% of the own logic,
because synthesis maps its final add against the core period although it
has a whole half_clk cycle, and the wide SRAM, egress and coefficient paths
cost one or two gates a bit for their enables and clears. Scan adds area
(0.073 um2 a flip-flop) but no cells, and the mean placed cell, 0.128 um2,
stays at the estimate's 0.13 um2, so the outlines grew with the cell count.
Neither level has been padded or cut to meet the estimate.

Beam partition
~~~~~~~~~~~~~~

The partition is a 2:1 rectangle at 58% utilization, routed on M1 to M5.
Utilization is the placed standard-cell area A (scan flip-flops included,
clock tree and hold buffers not yet inserted, taps and fill excluded) over
the core area, and the utilization report reads it on the placed database,
with the routed figure printed beside it. The tree, hold repair and the ECO
add about three points after placement, which the outline does not provide
for. The core area is A / 0.58, the core
height is the square root of half of it, rounded up to a whole number of
rows (0.27 um), and the width is twice the height. The first estimate of
25,000 cells of about 0.13 um2 gave 3,250 um2, a core of 5,600 um2, and
106 x 53 um. The four-lane netlist, with its flip-flops already swapped for
scan flip-flops, holds 4,542 um2 of cells, which gives a core of 125.28 x
62.64 um (7,848 um2) and, with a margin of 2.16 um (eight rows) on every
side for the pins and the grid's edge, a die of 129.60 x 66.96 um.

All signal pins lie on the long edge that faces the spine, on M5 (which is
vertical in ASAP7) at a pitch of two M5 tracks, 0.096 um. The partition
has 380 signal pins (114 inputs and 266 outputs), which take 36.5 um of
the edge. Clock, input and scan pins sit at the inner end of the edge, and
the 256 ``out_data`` pins spread along the rest in slot order, so each
slot leaves near the combine that takes it. A mirrored copy maps pin x to
S - x, and no offset puts the pins of two layers on the top's tracks at
once, which is why every pin is on M5. The 124 clock, control, input and
scan pins are packed on every second track at the east end (11.8 um), and
the 256 ``out_data`` pins run westward from x = 4.14 um on every eighth
track (0.384 um), slot 0 first.

The power grid is the M1 and M2 rails under M5 straps, with the supply
pins on M5, where the top's M6 straps meet them.

Top level
~~~~~~~~~

Two partitions sit above the spine and two below, with channels of 12 um
at most. Orientations are R0 (north-west), MY (north-east), MX
(south-west) and R180 (south-east), so the clock and input pins of every
copy face the die centre and the top's clock branches to the four are
equal. The spine is about 72 um tall and holds the ten SRAMs in one row
along its centreline, with logic bands north and south of the row. The
slope tables sit at the west end with the ingress. The eight scatter SRAMs
run at about 21 um pitch from about x = 84 um to the egress at the east
end, SRAMs j and j + 4 side by side, each with a band of about 4 um on its
pin side for pin access and hold buffers. The north band adds the two
north beams and the south band the two south ones, and the final add and
rounding happen between the SRAM pairs.

A 30 x 30 um keep-out at the north-east corner holds no cells, macros,
rows, rails, straps or M1 to M6 routing, so the die extends a 32 um strip
east of the north-east partition. The first estimate was 2 x 106 + 12 + 32
= 256 um wide and 53 + 12 + 72 + 12 + 53 = 202 um tall. From the
partition's die of 129.60 x 66.96 um, the top's core is 2 x 66.96 + 2 x 12
+ 72 = 229.92 um tall plus the rounding to whole rows, and the die is
304.34 x 231.12 um with a two-row margin. Copies at R0 and MX sit at x =
0.576 um, and copies at MY and R180 at x = 142.152 um, so that every
partition pin centre falls on an M5 track of the top (0.048 um pitch,
offset 0.012 um). The channel between the copies is 11.98 um and the strip
east of the north-east copy 32.59 um. The SRAMs stand in one row at y =
95.04 um: the slope tables at x = 22.0 and 43.0 um, and the scatter pairs
(j, j + 4) at x = 84.0 and 105.0, 141.3 and 162.3, 198.7 and 219.7, and
256.1 and 277.1 um.

============  ===========================================================  ==================================
Edge          Pins                                                         Layer
============  ===========================================================  ==================================
west          ingress (132), at spine height                               M4, M6
east          egress (513), below the keep-out, at spine height            M4, M6
south         clocks, resets, div_sync, register port (89), scan (78)      M5 in the south channel, M7 above
============  ===========================================================  ==================================

The top grid is M6 and M7 straps over everything but the keep-out, joined
to the partitions' M5 supply pins, and to the SRAMs' M4 stripes through M5
straps over the SRAMs. The M6 pairs are placed so that none runs along a
partition's pin edge, where the router could not reach the pins beside a
strap. The static IR drop limit of 3% per rail is shared
out as 1% in the partition and 2% at the top, because the drops add. The
partitions draw most of the current through the top's straps, so the top's
drop is computed with each partition copy drawing its own workload power
at its M5 supply pins, besides the 1.2 mW of each SRAM.

Clock trees
~~~~~~~~~~~

Skew is at most 100 ps per clock, insertion delay at most 600 ps for
core_clk and 715 ps for the divided clocks, and the divided clocks reach
every crossing register pair within 60 ps of core_clk at both corners.
The top tree runs from the root to the four partitions' pins, balanced so
that core, half and qtr arrive together at each partition pin (the core
branch carries a delay equal to the divider's clock-to-output), and each
partition tree is built to one insertion target from its pins. SRAM clock
pins are hung on the register trees after the tree is built. Clock nets
route on M4 and M5 inside the partition and on M5 to M7 at the top, with a
double-spacing rule.

The layer rule (review item R5) covers every net of the trees in both
modes, the scan clock's nets from its port to the clock muxes and the
partition's nets from its clock pins to its first tree buffers included.
Global route keeps a net on the clock layers only if it is typed as a clock
net and drives no register, so those nets are typed before global route and
no register is left on a net that drives tree buffers. An incremental
global route after a legalization reroutes thousands of nets, and it put
nets between tree buffers on the signal layers even with every clock cell
held in place (the core_clk pin net ran 57 um on M2 in run 12; one trunk
net in partition run 20 and one in run top 13), so the partition's route
stage and the top's detail stage hold the tree's cells through their last
legalization and then route the whole design globally once more, which
puts every net class back on its own layers (partition run 21). A
net that feeds another clock buffer, a gate or a mux is a trunk net and
must lie on the clock layers except for stubs of up to 1 um at its pins. A
leaf net, which drives registers, SRAM clock pins or partition clock pins
alone, may leave the clock layers to reach its pins, but no straight piece
of it below them may exceed 15 um. On M2, the lowest routing layer, such a
piece adds about 0.7 kOhm and 3 fF to one register pin, under 2 ps, while
a trunk net carries the whole tree's load and its slew. The layout review
measures the rule in this form. The width stays at the minimum, because ASAP7's rules
forbid an M4 or M5 wire whose width is an even multiple of 24 nm and the
technology allows no width between 24 and 120 nm, so the planned double
width cannot be drawn.

Inside the partition the tree builder gives core_clk, with about 2,000
registers, more levels than half_clk and qtr_clk, with about 300 each. The
flow therefore puts a short chain of buffers at each divided clock's pin
until its mean arrival at the slow corner meets core_clk's.

At the top the proportions are reversed: about 40 registers on core_clk
against 1,300 on half_clk and 1,500 on qtr_clk. The tree builder builds
the register trees alone. It hangs a few registers directly on nets that
also drive tree buffers, whose far end they then see (93.3 ps of clock
slew at TT on one such register, run top 8), so each such register, or
group of registers within 15 um, gets a leaf buffer of its own on that net.
The tree builder keeps its leaf clusters within 15 um, and a leaf whose
registers span more than 30 um, half-perimeter, is split in two, the
second half driven by a copy of its leaf buffer on the same input net
(clusters of 25 um and a split at 60 um left leaf wire running straight for
up to 46 um on M2, run top 10). Every leaf buffer that stands more than 5
um from the median of its registers is then moved there, and each dummy
load of the tree builder more than 5 um from its buffer is moved beside it,
before the tree is legalized. Repair can still leave a leaf with a register
far from its buffer, so the detail stage cuts every leaf with a register
more than 15 um from its buffer, the leaf allowance of the layer rule, at
the widest gap between its registers, and drives the far group from a copy
of the buffer, in up to three passes, ahead of its hold repair and its last
full global route. Each copy joins the trunk net above its leaf, which
the full global route then routes on the clock layers; made in the ECO on
the routed top, as before, the cut left those trunk nets to the ECO's
incremental route. The first step of the ECO still cuts any such leaf that
the routed top has. The ECO then repairs
in two rounds, the second on the first round's extraction. The two divider registers are taken off the core
tree and clocked from the core_clk mux's own net, and they, the gates after
them and the three muxes are placed one size up and fixed before global
placement, in one row at the mean of the partitions' twelve clock pins,
so that the divided clocks start at the root. Rows beside them are kept
free until the tree is built, for the root and delay buffers. Each mux drives one large buffer, whose
net feeds a chain of buffers ahead of its register tree and a branch of
two buffers to each partition's pin. The chains bring the three register
trees to one insertion target at the slow corner, which makes the core
branch carry the divider's clock-to-output. The target is the later of the
latest tree's mean arrival and the latest arrival at a partition's
registers through its branch (pin arrival plus the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the partition's
Liberty view), so that the top's registers that exchange data with the
partitions are clocked together with the partitions' registers. A
partition pin is due one partition insertion delay ahead of the target,
and no earlier than the latest of its copy's three pins, since the
partition balances its clocks from its pins. Chains beside the pins delay
the early ones. The top's own core_clk registers, a few dozen in the clock
and reset unit, are aimed 20 ps ahead of the target: they exchange data
with the top's qtr_clk and half_clk registers, whose large trees arrive
well before the tree stage's estimate once routed, while the short core_clk
tree, mostly a chain of buffers, lands close to it. Aimed at the target, the
domain reset came 60.7 ps after an egress register at SS, past the
crossing-skew limit of 60 ps (release 1.1). The SRAM clock pins are taken
off before the tree, and afterwards each gets a leaf buffer of its own
beside it, a copy of the driver of the leaf, among those of the registers
of its old net, that stands nearest the pin, on that driver's input net, so
that the SRAM is clocked at the leaf level. A buffer behind the leaf put
one SRAM 122.3 ps after the earliest half_clk register at SS (run top 8).
An SRAM pin of 25 fF that joined a leaf sized for 16 registers of 0.5 fF
gave the four slowest leaves of release 1.3, up to 60.0 ps at TT.

The clock slew limit is 60 ps at TT at every register and macro clock pin.
In the release 1.3 run, routing and the ECO added up to 10.5 ps to the
tree stage's placement estimate at TT on one leaf (clknet_leaf_22_clk_half,
49.5 ps estimated, 60.0 ps in sign-off) and 0.8 to 3.7 ps on the next three.
The tree is therefore built for at most 43 ps at TT on its estimate, so
that sign-off reads at most 54 ps, 6 ps inside the limit. A leaf buffer
(BUFx8) driving 16 registers and its wire reads 21 to 25 ps at TT in
sign-off, and a partition clock pin behind its delay chain up to 36 ps.

In shift mode the muxes pass scan_clk and the divided trees lose the
divider's clock-to-output that the core chain matches. Chains of buffers on
the scan inputs of the half, qtr and reg muxes restore it, so that each
partition's three pins and the top's trees see scan_clk together, and hold
is then repaired in shift mode as well. The partition times its crossings between core_clk, half_clk and qtr_clk
with the three pins in step, so the top must keep them close, and the
partition must allow for what remains.

Pin-skew budget. The three clock pins of one partition copy arrive within
20 ps of one another at SS and at FF on extracted parasitics, in both
modes. The partition's functional constraints carry the budget as 30 ps
of hold uncertainty (10 ps plus 20 ps) on every path between two of its
clocks, and its flow repairs hold against it with scan_en left free, so
the scan hops between clocks are covered as well. Its shift constraints
put all three pins on one clock and cannot state the budget, which flat
timing across the hierarchy checks instead. The budget is counted on the
mean of early and late arrival.

The budget leaves out the derate. Flat timing derates the top's clock
path that the core, half and qtr branches do not share by 5% early and
late, which moved the early core pin and the late qtr pin of one copy about
20 ps further apart at FF (run top 8), and shift-mode hold then failed by
5.1 ps at FF on 16 scan hops from core_clk into qtr_clk registers (run
top 9). Raising the partition's uncertainty to 50 ps to cover it padded
the crossings into the output registers ahead of their synchronous reset,
and the reset's path from rst_n then missed setup by 7 to 47 ps (partition
runs 13 to 15, not kept). The scan hops are covered instead in the
partition's route stage. Every scan input whose worst hold path starts at
a core_clk register and ends at a qtr_clk register is padded with BUFx2
cells until its hold slack at FF, in the functional constraints with the
30 ps budget, reaches 40 ps, and the ECO keeps it at 30 ps after
extraction. Flat timing read such hops about 18 ps worse than the
partition's own view, so 30 ps leaves about 12 ps. Functional hold met
flat timing in every run (+10.5 ps at FF in release 1.1), and scan hops
between other pairs of clocks met shift-mode hold there (+4.7 ps at FF in
release 1.1, from core_clk into half_clk), so neither is padded.

At the top, a delay chain
ends within about 12 ps of its due time, which alone could spread a copy
by 20 ps. The buffer beside each pin and the one ahead of it are therefore
sized, from BUFx2 to BUFx24, to bring the pin to the median of its copy,
once on estimated parasitics after the tree and again on the global
route at the slow corner. Before that trim, every pin of every copy gets
the same whole number of buffers, so that the partitions' registers sit
midway between the earliest and the latest of the top's registers that
exchange data with them, which keeps the crossing skew within 60 ps. In shift mode one mux serves the
same pin of all four copies, so the trim on the global route acts on the
three mux inputs together. Each scan input of the core, half and qtr muxes
gets one trim cell, sized among BUFx2 to BUFx24 and the delay cells
HB1xp67 to HB4xp67, whose delays scale differently from SS to FF. The
partition times its three pins as one clock in shift mode, so in flat
timing each of its paths from one tree into another loses the pin skew,
the capture pin's arrival less the launch pin's. Each ordered pair of
pins has a hold budget, its worst flat slack with that skew added back,
taken from the flat timing of the fourth try of release 1.3 by `make
tree-budgets` (flow/reports/tree_budgets.tcl and tree_budgets.py, output
in runs/release_1_3_try4/tree_budgets.txt; the four copies agreed within
1.4 ps): at FF 2.1 ps from core_clk into half_clk
(the collector's pair into out_data), 7.8 ps from qtr_clk into half_clk,
9.7 ps from half_clk into qtr_clk, 12.8 ps from core_clk into qtr_clk,
and over 21 ps back into core_clk; at SS 14.5 ps and more. The budgets
hold the partition's own slack, the derate on the top's three branches
below the point where they part (about 190 ps each at FF), and the
common path's credit. The cells are sized to the largest least margin,
a budget less its skew, over both corners and the four copies, with no
copy's pins spread by more than 19 ps. Each size of each cell is timed
once, every combination is costed from the summed shifts of all twelve
pins, the best is put in, and each cell is sized again in turn on full
timing. The route_shift stage does this on the global route's
parasitics, and each round of the ECO again on the routed extraction
ahead of its shift-mode hold repair, since the pins moved by up to 10 ps
and changed order between the two in the fourth try. Earlier trims
balanced each mux input's mean lateness at the worse corner (third try,
flat hold -4.6 ps) and then minimized the pins' spread on the global
route (fourth try); both left core_clk every copy's earliest pin in
shift mode at FF on the extraction, and flat shift-mode hold failed by
-4.1 ps from core_clk into half_clk. On the fourth try's own second ECO
round the sizing raised the least margin from -4.1 ps to +0.4 ps; one
cell a mux allows no more there, since the copies differ among
themselves by up to 5.7 ps in a pin pair's skew and u_beam0's qtr_clk
pin is 11 ps early at SS alone. Shift-mode hold is repaired on the global route with
10 ps in hand, since
the shift stage's 5 ps on estimated parasitics left the scan_in and
register-port inputs up to 9.3 ps short at sign-off (run top 6). The pin
spread report gives every copy's three arrivals per mode and corner from
the sign-off netlist and SPEF. It takes the mean of early and late
arrival, without the derate.

The divided clocks are generated clocks, and with both corners loaded in
one session OpenSTA gives them the slow corner's latency up to the divider
at the fast corner too. The top's flow therefore repairs setup in sessions
that hold the slow corner alone and hold in sessions that hold the fast
corner alone.

Hold repair
~~~~~~~~~~~

The specification's 10 ps of hold uncertainty and the 5% early derate are
in the constraints that every repair reads, so a repair's own margin only
covers the change in parasitics between its stage and sign-off. At the top,
the repairs on estimated parasitics after the tree keep 5 ps, the shift-mode
repair on the global route keeps 10 ps, since the scan inputs and
register-port inputs lost up to 9.3 ps between that stage and sign-off
(run top 6), the functional repair on the global route keeps 5 ps, and the
ECO keeps 7 ps. The ECO's report read the same worst hold as sign-off in
both modes (+10.7 and +10.3 ps at FF in the release 1.2 run), so its
margin is the target of +5 ps with 2 ps for the nets that its own repair
adds, whose wires it estimates.

Functional hold is repaired with scan_en held at 0, as sign-off times it.
The scan inputs are repaired in shift mode, where sign-off times them, and
where the functional paths are timed as well, because the scan flip-flop's
hold check on D does not depend on its scan enable. The shift-mode repair
therefore pads the functional paths too: on release 1.2's tree database,
with delay cells, the functional repair after it found no endpoint below
5 ps, where release 1.2's own repair had padded 1,459. Each repair may use the
kit's HB delay cells, which the platform bars with every other xp67 cell:
one HB4xp67 gives about 30 ps at FF, two to three BUFx2, in 1.4 times the
area of one.

RTL freeze
----------

The RTL of both levels is frozen at commit 3e05854. Until the block is
signed off, a change needs a reason from a report, a review or a failing
test, is committed to ``rtl/`` as usual, and is listed below with its
reason and the report it came from. Release 1.0 was not a signed-off
design, so release 1.1 is rebuilt from ``rtl/`` in the same way. Once a
release is signed off, a change asked for on it is made as an ECO: a
patch in ``eco/`` that the build applies to a copy, with its own sign-off
configuration, so that the released RTL and scripts still rebuild their
database.

Changes since the freeze:

=============================  ===========================================================
Change                         Reason and source
=============================  ===========================================================
``txbf_beam_step``: the        The bench failed every run at three lanes (partition output
departure control changes at   order wrong from block 0, bin 1). At ``div_phase`` 2 the
``div_phase`` 3 at both lane   control changed at a half_clk edge, where the half_clk
counts                         output register samples it, so each subcarrier's two beats
                               left one half_clk cycle early. The four-lane netlist from
                               synthesis is identical before and after (same SHA-256).
``txbf_beam``: ``rst_n`` is    Release 1.0's partition met setup at SS by 1.7 ps on the
registered at the boundary     path from ``rst_n`` into the output registers' synchronous
and once more ahead of the     reset: the pin's input delay leaves half a core cycle for a
units                          buffer tree to 270 registers, through NOR gates
                               behind input slews up to 345 ps, and ECOs that routed nets
                               near it again lost 5 to 25 ps there (partition runs 16 and
                               17). Two core_clk registers give the fanout a whole cycle
                               and keep the release off the divided clocks' edges. The
                               bench's reset runs and latency are unchanged. Synthesis
                               merges copies per unit into one register, so there is one
                               second stage.
``txbf_clkrst``: the egress    Release 1.2's top met setup at SS by 9.8 ps, and by -21.1
takes the domain reset from    ps after the ECO's first round, on the path from the domain
a core_clk register of its     reset into the egress's 575 synchronous resets, which
own                            crosses the die from the clock and reset unit through 16
                               buffers and the NOR gates of the reset terms. The copy is
                               placed among its loads and gives them a core cycle of their
                               own. It changes two core cycles after a qtr_clk edge, so
                               the egress still leaves reset at the first qtr_clk edge
                               after the domain release. It enters reset one core cycle
                               later, while ``egr_valid`` is already held at 0 by the port
                               reset.
``txbf_egress``, ``txbf``:     With the copy alone (run top 17), the copy's fanout to the
no reset on the 512 data       512 data registers still took 690 ps at SS through the
registers; ``egr_data`` is     shared reset-and-valid term and its buffer tree along the
gated by ``egr_valid`` at      egress, and the hold repair at FF, where the top's core_clk
the port                       registers are clocked about 60 ps ahead of the qtr_clk
                               registers, put a delay cell at its root: setup at SS -75.9 ps
                               before the ECO and +12.1 ps after it. The data registers'
                               value is free while ``egr_valid`` is 0, since the port is
                               ANDed with ``egr_valid`` (the port reset was the gate
                               before), so the reset leaves them. The term they keep,
                               valid and not null, is a qtr_clk path with a whole qtr_clk
                               cycle. The bench's reset runs and latency are unchanged.
``txbf_clkmux``: the mux is    As plain logic, the mux was mapped to gates that synthesis
an AO22 kit cell and an        named (an AO21 and a shared AND2 for scan_clk in release
inverter under fixed           1.3), so the generated clocks were created on the output of
instance names                 whatever cell drove the clock net. The hand-off SDC then
                               named ``_25769_/Y`` and fitted only the netlist it came
                               with, and a chip team could not keep it across a netlist
                               change. With the mux built from kit cells under fixed
                               names, the sign-off and hand-off constraints name
                               ``u_clkrst.u_half_mux.u_mux/Y`` and
                               ``u_clkrst.u_qtr_mux.u_mux/Y``, which resizing, the tree
                               stage and the ECO keep. The function is unchanged.
``txbf_regs``: the command     The request register takes its reset only at reg_clk
request leaves the block       edges, so with reg_clk idle after power-up it kept its
ANDed with the block's reset   power-up value, and the slope tables carried out whatever
                               the command fields held once the core domain left reset.
                               The four-state run's regidle case, with the request at 1
                               and a swap in the fields, read STATUS 0x81 instead of 0x80.
                               The block's reset asserts at once through its
                               synchronizer, so the request is 0 until reg_clk has run.
                               CTRL.enable needs no gate, because the datapath must see
                               it at 0 after a core reset before it arms, and GUARD acts
                               only on traffic.
``txbf_clkrst``: the           The thermometer shifted ones in under its power-up bits,
sequencer keeps a 16-cycle     so after a short request its run-on term could read a
history of the request         power-up 1 in bit 15 and stop. The dividers were then
                               never parked, half_clk could rise in the phases where
                               qtr_clk does not, and the domains left reset after 41 core
                               cycles (four-state run, history cases from a fill of
                               16'h9404, and a pulse run with the unit as generic gates,
                               which left the domain reset unknown). The history shifts
                               its power-up bits out ahead of the request. The restart
                               moves to the 15th core edge after ``core_rst_n`` rises, for
                               every pulse length, and the release to the 53rd to 56th.
``txbf_scatter``,              In capture mode half_clk is scan_clk, which the divider's
``txbf_sram_256x64``: the      holds do not stretch, so the relation between the write
write-phase assertions are     phase register and the partitions' beats depends on the
disabled in scan mode          holds after the release. With ``div_sync`` running from
                               before the reset release, lower_write_phase failed at the
                               first write in every bench capture pass. The assertions
                               state the functional-mode relation, and the egress is not
                               specified in capture mode at that phase. The logic is
                               unchanged.
=============================  ===========================================================


The die outlines that follow from 58% utilization of the partition's core
join the limits as goals:

==========  ======================  ==============  =========================
Level       Die                     Area            Core
==========  ======================  ==============  =========================
txbf_beam   129.60 x 66.96 um       8,678.0 um2     125.28 x 62.64 um
txbf        304.344 x 231.12 um     70,340.0 um2    303.264 x 230.04 um
==========  ======================  ==============  =========================
