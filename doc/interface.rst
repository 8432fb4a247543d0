Plywood-TXBF interface
======================

This manual specifies what is seen at the ports and registers of ``txbf``
and of its beam partition ``txbf_beam``. The arithmetic that relates the
egress samples to the ingress subcarriers is given in the plan, section
Arithmetic. Every rule here is stated so that a testbench can check it from
the ports alone.

Conventions
-----------

A transfer on a valid/ready port happens at a rising edge of the port's
clock at which both signals are 1. A sample is 32 bits, with I in [15:0]
and Q in [31:16], both Q1.15 two's complement. Register addresses are byte
addresses of 32-bit registers. Reset values are given in hexadecimal.

Clock periods are those of the plan, section Clocks: core_clk 0.8889 ns,
half_clk and qtr_clk divided from it by 2 and by 4 inside the block,
reg_clk 10 ns and asynchronous to the others, scan_clk 10 ns in scan mode
only. reg_clk may be stopped between register accesses (section Stopping
reg_clk).

Top-level ports
---------------

===================  =====  =====  =========  =========================================
Port                 Dir    Width  Clock      Function
===================  =====  =====  =========  =========================================
core_clk             in     1                 core clock, 1.125 GHz
reg_clk              in     1                 register port clock, 100 MHz
scan_clk             in     1                 scan clock, scan mode only
core_rst_n           in     1      async      core reset, active low
reg_rst_n            in     1      async      register block reset, active low
div_sync             in     1      core_clk   neighbours' qtr_clk phase marker
ing_valid            in     1      qtr_clk    ingress beat valid
ing_ready            out    1      qtr_clk    ingress beat accepted when valid
ing_sob              in     1      qtr_clk    first subcarrier of a block
ing_eob              in     1      qtr_clk    last subcarrier of a block
ing_data             in     128    qtr_clk    beam b at [32b+31:32b]
egr_valid            out    1      qtr_clk    egress beat valid
egr_data             out    512    qtr_clk    element e at [32e+31:32e]
csr_req              in     1      reg_clk    register request
csr_we               in     1      reg_clk    1 for a write
csr_addr             in     16     reg_clk    byte address
csr_wdata            in     32     reg_clk    write data
csr_ack              out    1      reg_clk    register acknowledge
csr_rdata            out    32     reg_clk    read data, valid while csr_ack is 1
scan_mode            in     1      static     1 in scan mode
scan_en              in     1      static     1 while shifting
scan_in              in     38     scan_clk   chain inputs
scan_out             out    38     scan_clk   chain outputs
===================  =====  =====  =========  =========================================

The qtr_clk of the ports is the block's own divided clock. It is aligned to
the neighbours' dividers through ``div_sync`` (section Clock alignment), and
the ingress and egress budgets of the plan are counted from it.

Ingress
-------

The layer mapper presents one subcarrier of all four beams per beat. A
block is 128 subcarriers, sent in frequency order from the most negative
(subcarrier 0) to the most positive (subcarrier 127). ``ing_sob`` is 1 on
subcarrier 0 and ``ing_eob`` on subcarrier 127.

The block counter, not the markers, sets block boundaries. Once the
datapath runs, every accepted beat is the next subcarrier, and every 128
accepted beats form a block. A marker that disagrees with the count (an
``ing_sob`` on a subcarrier other than 0, a missing ``ing_sob`` on
subcarrier 0, and the same for ``ing_eob`` and subcarrier 127) sets
STATUS.framing_error and changes nothing else.

The only realignment is at the start of traffic: after every enable, and
so after every reset, beats are accepted and dropped until one carries
``ing_sob``. That beat is subcarrier 0 of block 0. Dropped beats set no
status.

``ing_ready`` is 0 while any of these holds:

* the core domain is in reset, or the datapath is not running (section
  Datapath states);
* block 0's table entries have not yet been loaded after the enable;
* with three lanes, in every fourth qtr_clk cycle counted from the enable,
  so the ingress takes at most three subcarriers in any four cycles;
* accepting the beat could overwrite a scatter-buffer word that has not yet
  been read (the writer interlock). In normal traffic this never happens,
  and the bench asserts that no word is overwritten unread.

``ing_ready`` does not depend on ``ing_valid`` in the same cycle. The
mapper may hold ``ing_valid`` low for any number of cycles (gaps).

Egress
------

A block leaves as 128 consecutive beats with ``egr_valid`` at 1, one IFFT
grid bin per beat, in grid order: bin 0 (DC) first, then bins 1 to 63 (the
positive half), then bins 64 to 127 (the negative half). Bin j carries
subcarrier (j + 64) mod 128 of the block, for all 16 elements at once.

Bin 0 and the guard bins are emitted as zeros on every element. The guard
bins are the GUARD.upper bins below bin 64 (bins 64 - upper to 63) and the
GUARD.lower bins from bin 64 up (bins 64 to 64 + lower - 1), that is, the
highest and the lowest subcarriers of the block.

Egress of a block begins once its last subcarrier has been written into
the scatter buffer, and ``egr_valid`` stays 1 for the 128 beats. The egress
has no back-pressure. Between blocks ``egr_valid`` may be 0 for any number of
cycles: at full rate one block follows the next with no gap.
``egr_data`` is 0 in every cycle in which ``egr_valid`` is 0.

If ``egr_valid`` falls before the 128th beat of a block, which happens only
on a core reset, the block is abandoned. The IFFT must discard the beats
that it has taken of that block, and the next beat with ``egr_valid`` at 1
is bin 0 of a new block.

Latency, from the qtr_clk edge that accepts subcarrier 0 to the edge that
presents bin 0 with ``egr_valid``, with no gaps and no back-pressure, is at
most 144 qtr_clk cycles with four lanes and 190 with three. Whatever the
gaps, the edge that presents bin 0 comes at most 17 qtr_clk cycles (21 with
three lanes) after the edge that accepts subcarrier 127. The value of the
build is in the plan, section Pipeline and latency.

Register port
-------------

The port uses a four-phase handshake on reg_clk:

1. The master sets ``csr_addr``, ``csr_we`` and ``csr_wdata`` and raises
   ``csr_req``. They must stay unchanged while ``csr_req`` is 1.
2. The block performs the access and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is 1 and is 0 otherwise.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack`` at the first reg_clk edge that samples
   ``csr_req`` at 0. The master may raise ``csr_req`` again right after the
   reg_clk edge at which it samples ``csr_ack`` at 0.

Every request completes. For a register of the register block itself,
``csr_ack`` rises at the second reg_clk edge that samples ``csr_req`` at 1.
A write of a TABLE low word and any access to an address outside the map
are served in the same way. A TABLE read, a write of a TABLE high word, a
BLOCK read and a CTRL write with swap or clear at 1 reach the datapath.
Such an access crosses to qtr_clk and back, and is acknowledged within 16
reg_clk cycles. ``csr_ack`` is 0 while the register block is in reset, and
a request seen during reset is served after it.

Addresses that are not in the map below, and addresses whose two low
bits are not 0, read as 0, ignore writes and never set access_error. Bits
not named read as 0.

Stopping reg_clk
~~~~~~~~~~~~~~~~

reg_clk may be stopped and restarted at any time while no access is in
progress, that is, after the master has seen ``csr_ack`` at 0 in step 4
and before it raises ``csr_req`` again. It stops after a whole high pulse
and restarts with whole pulses. Stopping it during an access is not
allowed.

While reg_clk is stopped, the register block keeps CTRL, GUARD, the
holding register and access_error, and ``csr_ack`` and ``csr_rdata`` stay
at 0. The datapath does not depend on reg_clk. It goes on in the state it
was in, with the CTRL.enable and GUARD last written and with the tables
as they are, so traffic is taken and blocks are sent as before. A swap
that was requested before the stop is taken at its prefetch start.

The first request after the restart is served as usual, with the same
acknowledge times. STATUS may show the values from before the stop for up
to 4 reg_clk cycles after the restart. A core reset or a register reset
while reg_clk is stopped is covered in section Resets.

Register map
~~~~~~~~~~~~

=============  ===========  ======  ============================================
Address        Name         Access  Reset
=============  ===========  ======  ============================================
0x0000         ID           RO      0x54584246
0x0004         LANES        RO      the build's lane count, 4 or 3
0x0008         CTRL         RW      0x00000000
0x000C         STATUS       RO      see below
0x0010         GUARD        RW      0x00000000
0x0014         BLOCK        RO      0x00000000
0x1000-0x17FC  TABLE        RW      undefined
=============  ===========  ======  ============================================

CTRL

===  ============  ==============================================================
Bit  Name          Function
===  ============  ==============================================================
0    enable        1 runs the datapath; 0 disables it (section Datapath states)
1    swap          writing 1 requests a table swap; reads as 0
2    clear         writing 1 clears the sticky error bits of STATUS; reads as 0
===  ============  ==============================================================

A write to CTRL with swap or clear at 1 is a command that crosses to the
datapath. Its acknowledge comes once the datapath has registered the
command. The enable bit is held in the register block, and the datapath
follows it through a synchronizer.

STATUS

===  ==============  ============================================================
Bit  Name            Meaning
===  ==============  ============================================================
0    active          the table that the datapath reads (0 or 1)
1    swap_pending    a swap has been requested and not yet taken
2    framing_error   sticky: a block marker disagreed with the count
3    sync_error      sticky: a div_sync pulse disagreed with the running phase
4    access_error    sticky: a datapath access found the core domain in reset
5    core_reset      the core domain is in reset
6    running         the datapath is fetching block 0's entries or running
                     (0 while idle and while draining)
7    aligned         the dividers have been aligned to div_sync since the last
                     core reset
===  ==============  ============================================================

Bits 0 to 3, 6 and 7 are kept in the datapath and reach STATUS through
synchronizers, so a read can show a change up to 4 reg_clk cycles late.
A core reset clears these six bits as it begins (active is then table 0).
STATUS.aligned may return to 1 before the reset ends, as soon as a
``div_sync`` pulse agrees with the dividers, so a read during the reset
often gives 0xa0. Clear acts on bits 2, 3 and 4.

GUARD

======  =====  ===================================================================
Bits    Name   Function
======  =====  ===================================================================
6:0     lower  number of guard bins from bin 64 up, 0 to 63
14:8    upper  number of guard bins below bin 64, 0 to 63
======  =====  ===================================================================

GUARD reads back as written. A value above 63 in either field is used as 63. GUARD is sampled by the
egress at the start of each block, so a change takes effect at the first
block whose egress starts at least 8 qtr_clk cycles after the write is
acknowledged.

BLOCK holds the datapath's block counter, the number of blocks started
since the last enable, modulo 64. It counts up when subcarrier 0 of a
block is accepted, so during block N (block 0 being the first after the
enable) it reads N + 1, which is also the table row of the block being
prefetched. A read crosses to the datapath.

TABLE is the window on the shadow slope table. Entry e (0 to 255) is at
0x1000 + 8e (the low word) and 0x1000 + 8e + 4 (the high word). Entry e
holds the coefficients of beam e[1:0] in table row e[7:2]. Block N (block 0
being the first after the enable) uses row N mod 64.

=====  ======  ==================================================================
Word   Bits    Field
=====  ======  ==================================================================
low    23:0    step, the running spatial step at subcarrier 0, in turns / 2^24
low    31:24   slope[7:0]
high   15:0    slope[23:8]; slope is two's complement, in turns / 2^24
high   31:16   gain, unsigned Q2.14
=====  ======  ==================================================================

A write of the low word goes only into a holding register of the register
block. It is acknowledged as a register of the register block and never
sets access_error, also while the core domain is in reset. A write of the
high word commits the entry: the 64-bit word {high, held low} is written
into the shadow table at entry e. The holding register keeps its word after
the commit. It belongs to no entry, so software writes the low word and
then the high word of the same entry. A read of either word reads that
word of the entry from the shadow table.

Datapath states
---------------

The datapath is in one of three states, seen as STATUS.running and the
ports.

Idle. After a core reset and after a disable has drained.
``ing_ready`` and ``egr_valid`` are 0. A swap takes effect at once. The
dividers realign to ``div_sync``.

Running. Entered from idle when CTRL.enable is 1, the enable has been
armed, and STATUS.aligned is 1. The enable is armed once the datapath has
seen CTRL.enable at 0 after its last core reset. On entry the block
counter is cleared, block 0's four entries are read from the active table,
and then ``ing_ready`` rises. When CTRL.enable is written to 1 while the
datapath is idle, the enable is armed and STATUS.aligned is 1,
``ing_ready`` rises within 16 qtr_clk cycles of the acknowledge of the
write. Subcarrier 0 of block 0 is the first beat with ``ing_sob`` (section
Ingress).

Draining. Entered from running when CTRL.enable falls. ``ing_ready``
falls within 16 qtr_clk cycles of the acknowledge of the CTRL write. The
partial block, if any, is discarded and never appears at the egress. Every
block that was complete is sent whole. The datapath is idle within 16
qtr_clk cycles of the last beat of the last such block, or of the fall of
``ing_ready`` when no complete block is left to send. Because a disable
lets complete blocks finish, the divided clocks are never stretched while
the egress is sending.

Every core reset returns the datapath to idle with the enable not armed,
so the datapath never resumes on an enable that was written before the
reset, even when reg_clk is stopped across the reset and the register
block does not see it. The register block also clears CTRL.enable when it
learns of the core reset, and holds the bit at 0 while STATUS.core_reset
reads 1, so a write of CTRL.enable to 1 in that time is lost. Software
restarts traffic by writing CTRL.enable to 1 after STATUS.core_reset has
returned to 0 and STATUS.aligned is 1.

Slope tables
------------

Two tables of 256 entries are held, one active and one shadow. The
register port reaches only the shadow (TABLE), and the datapath reads only
the active table. After a core reset, table 0 is active.

During block N the datapath reads the four entries of block N + 1 from the
active table (the prefetch), starting at the cycle after subcarrier 64 of
block N is accepted. A swap request is sampled once per block, when the
prefetch starts. If one is pending then, the active table changes, the
prefetch reads the new active table, and STATUS.active and
STATUS.swap_pending change in that same cycle. Block N + 1 is then the
first block that uses the new table. The four reads of one prefetch always
come from one table, so a block never mixes two tables.

Requests that meet on a table, on the swap or on the error bits are
ordered as follows.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| swap requested while idle                | takes effect at once, before the acknowledge             |
+------------------------------------------+----------------------------------------------------------+
| swap requested while running             | pending until the next prefetch start                    |
+------------------------------------------+----------------------------------------------------------+
| swap requested during a prefetch         | pending until the prefetch of the next block             |
+------------------------------------------+----------------------------------------------------------+
| swap registered in the cycle that starts | pending until the prefetch of the next block             |
| a prefetch                               |                                                          |
+------------------------------------------+----------------------------------------------------------+
| two swaps before one prefetch start      | one swap; the second request changes nothing             |
+------------------------------------------+----------------------------------------------------------+
| swap requested while draining            | pending until the datapath is idle, then taken           |
+------------------------------------------+----------------------------------------------------------+
| table write while a swap is pending      | written into the shadow, which becomes active at the     |
|                                          | next prefetch start; software that refills a table waits |
|                                          | for swap_pending at 0 first                              |
+------------------------------------------+----------------------------------------------------------+
| table write and prefetch in one cycle    | no conflict: they use different tables                   |
+------------------------------------------+----------------------------------------------------------+
| TABLE read or high-word write while the  | ends with access_error set and read data 0; a write is   |
| core is in reset                         | lost                                                     |
+------------------------------------------+----------------------------------------------------------+
| TABLE read or high-word write cut by a   | ends with access_error set and read data 0; a write may  |
| core reset                               | or may not have landed                                   |
+------------------------------------------+----------------------------------------------------------+
| datapath access in the first reg_clk     | counts as during the reset (access_error, read data 0),  |
| cycles after a core reset                | until STATUS.core_reset reads 0                          |
+------------------------------------------+----------------------------------------------------------+
| BLOCK read or command during core reset  | same as a TABLE read during reset; the command is lost   |
+------------------------------------------+----------------------------------------------------------+
| CTRL.clear and a new framing or sync     | the error is cleared if raised before the datapath       |
| error                                    | registers the clear, stays set if raised after it, and   |
|                                          | may end either way if raised in the qtr_clk cycle in     |
|                                          | which the clear is carried out                           |
+------------------------------------------+----------------------------------------------------------+
| register reset during a datapath access  | the access may or may not be performed; the datapath     |
|                                          | never hangs                                              |
+------------------------------------------+----------------------------------------------------------+

After an enable, block 0's entries come from entry {0, beam} of the table
that is active when the enable is seen, and ``ing_ready`` rises only after
they are loaded.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and may be
pulses of any length, 0.5 ns included. Each is captured at once and
released through synchronizers.

A core reset affects the core_clk, half_clk and qtr_clk domains (datapath,
partitions, slope-table control, scatter buffers, egress). From the
assertion of ``core_rst_n``:

1. Within 4 core_clk cycles the core domain enters reset. ``ing_ready``
   and ``egr_valid`` are 0 from then on. The dividers keep running for 8
   more core_clk cycles, so every divided-clock register takes the reset
   and every SRAM enable is off.
2. The dividers then stop with half_clk and qtr_clk low. No divided clock
   pulse is ever shortened.
3. The dividers restart with a qtr_clk rising edge at the 15th core_clk
   rising edge after ``core_rst_n`` rises, and 38 to 41 core_clk cycles
   later, while ``div_sync`` keeps its phase, the domains leave reset
   together, one core_clk cycle after a qtr_clk rising edge.

These counts hold for a pulse of any length. The core domain is in reset
for at least 48 core_clk cycles (about 43 ns) after any pulse, so the
register block always sees it. At power-up the dividers start in an
unknown state. The park of step 2 puts them in step whatever that state,
and every divided-clock register takes the reset after the restart and
before the domains leave reset. STATUS.core_reset
is 1 during that time. On seeing it, the register block clears
CTRL.enable and ends any datapath access as described under Slope tables.
Table contents are kept, the active table returns to 0, STATUS bits of the
datapath clear, and STATUS.aligned is 0 until the next ``div_sync``.

At power-up core_clk may start later than reg_clk (while its PLL locks,
for example), and the core domain takes its reset only once core_clk runs.
Until core_clk has run after power-up, every STATUS bit but access_error is
undefined, and an access that reaches the datapath may get no ``csr_ack``
until core_clk runs. Software therefore makes no such access before then.
The registers of the register block are served as usual.

A register reset alone resets CTRL, GUARD, the holding register and
access_error. CTRL.enable falls, so a running datapath drains and goes
idle as after a disable. With no write to acknowledge, the 16 qtr_clk
cycles within which ``ing_ready`` falls (section Datapath states) and the 8
qtr_clk cycles after which GUARD at 0 takes effect (see GUARD) are
counted from the first reg_clk edge after ``reg_rst_n`` falls. The
datapath, the tables and their contents are otherwise unchanged.
``csr_ack`` is 0 during the reset.

A core reset that starts and ends while reg_clk is stopped is not seen by
the register block, so CTRL.enable stays 1. The datapath is still left
idle and not armed (section Datapath states), and software restarts
traffic by writing CTRL.enable to 0 and then to 1. A register reset
asserted while reg_clk is stopped is captured at once, and the register
block takes it at the first reg_clk edges after the restart, so CTRL,
GUARD and the datapath keep their state until then.

Neither port accepts a transfer while the logic behind it is in reset:
``ing_ready`` is 0 while the core domain is in reset, and ``csr_ack`` is 0
while the register block is. The first qtr_clk cycle after the core domain
leaves reset, and the first reg_clk cycle after the register block leaves
reset, already behave as above (the datapath is idle, a register request
is served).

Clock alignment
---------------

``div_sync`` is a core_clk input that is 1 for one core_clk cycle on the
cycle whose ending edge is a rising edge of the neighbours' qtr_clk. The
block's qtr_clk rises on the core_clk edge where ``div_sync`` is sampled
at 1, and half_clk on that edge and two core_clk cycles later, when
aligned.

The dividers are realigned only by holding their count, which stretches a
divided-clock cycle by one to three core_clk cycles and never shortens
one. They realign only while the datapath is idle, which includes reset.
While running or draining, a pulse that disagrees with the running phase
sets STATUS.sync_error, and the dividers keep their phase. The block
takes the pulse's phase as its reference, and the dividers realign to it
once the datapath is idle.

STATUS.aligned is cleared as every core reset begins. It becomes 1 once a
``div_sync`` pulse has been seen and the dividers agree with it, during the
reset or after it. The datapath does not leave idle before that, whatever
CTRL.enable says. The neighbours are expected to pulse ``div_sync`` on
every fourth core_clk cycle, or at least once after each reset.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and scan_clk clocks
every register of both levels, the dividers bypassed. Chains 0 to 5 are
the top level's own, and chain 6 + 8p + k is chain k of beam partition p.
Every chain shifts on the rising edge of scan_clk from ``scan_in[c]`` to
``scan_out[c]``, and ASAP7's scan flip-flops invert, so a chain's output
is its input inverted when it holds an odd number of flip-flops. Chain
lengths are given in the integration notes.

With ``scan_mode`` at 1 and ``scan_en`` at 0, every scan_clk cycle is a
capture cycle. scan_clk then drives the core, half, qtr and reg clocks at
once, the dividers bypassed, and every register of both levels takes its
functional input at the rising edge of scan_clk. A scan flip-flop loads
the value that its register would load in functional mode. core_clk and
reg_clk are not used and are held at 0.

Seen at the ports, the block then runs its functional logic on scan_clk
alone. Every output changes only at a rising edge of scan_clk, except
where a reset closes a port at once, and an input is taken at the first
rising edge after it changes, wherever in the cycle the change falls. The
resets, the register port and the datapath states behave as in functional
mode with all clocks equal to scan_clk. For a register of the register
block, ``csr_ack`` rises at the second scan_clk edge that samples
``csr_req`` at 1. With ``div_sync`` at 1 in every fourth cycle, the
datapath starts on CTRL.enable and ``ing_ready`` rises.

The datapath also carries traffic in capture cycles, though not as in
functional mode. The partitions take their input in one cycle of four and
hold it for four cycles, and the half_clk stages write half a subcarrier
in every cycle, so 256 ingress beats in consecutive cycles fill one egress
block. The partitions do not compute the functional results when all
clocks are equal, so the values on ``egr_data`` are not specified.

Traffic in capture cycles is defined for the following stimulus only:
``div_sync`` as above, ``ing_valid`` at 1 from the first cycle in which
``ing_ready`` is 1 until 256 beats have been taken, and ``ing_sob`` and
``ing_eob`` marking two blocks of 128 beats, with four lanes and the first
beat taken one scan_clk edge before an edge that samples ``div_sync`` at 1.
The phase of the first beat follows from the time at which CTRL.enable is
written. At other phases the egress is not specified. Every domain then
runs at the scan_clk rate and ``div_sync`` sets the cycle in which the
partitions sample, so the port events fall in fixed cycles. They are
counted in rising edges of scan_clk from the edge that takes the first
beat.

===========================================  ===========
Event                                        Edge
===========================================  ===========
first beat, with ``ing_sob``, taken          0
last beat taken, ``ing_ready`` 1 throughout  255
``egr_valid`` rises                          281
``egr_valid`` falls                          409
===========================================  ===========

No further egress block follows, and BLOCK then reads 2.

In functional mode both inputs are 0.

Beam partition txbf_beam
------------------------

The partition scales one beam's subcarrier by its gain and multiplies it
by the phasor of each of the 16 elements. It is placed four times, as
``u_beam0`` to ``u_beam3``, with identical inputs but for the beam's data
and coefficients, so the four copies run in lockstep.

===============  ===  =====  =========  ===============================================
Port             Dir  Width  Clock      Function
===============  ===  =====  =========  ===============================================
core_clk         in   1                 core clock
half_clk         in   1                 core_clk divided by 2, rising with it
qtr_clk          in   1                 core_clk divided by 4, rising with it
rst_n            in   1      core_clk   synchronous reset of all three domains
div_phase        in   2      core_clk   core_clk cycles since the last qtr_clk rise
in_valid         in   1      qtr_clk    a subcarrier is presented
in_sob           in   1      qtr_clk    the subcarrier is number 0 of its block
in_data          in   32     qtr_clk    the subcarrier, I in [15:0], Q in [31:16]
in_step          in   24     qtr_clk    the block's step, valid with in_sob
in_slope         in   24     qtr_clk    the block's slope, valid with in_sob
in_gain          in   16     qtr_clk    the block's gain, valid with in_sob
out_valid        out  1      half_clk   a half subcarrier is presented
out_first        out  1      half_clk   first half of subcarrier 0 of a block
out_data         out  256    half_clk   eight 32-bit element slots
scan_mode        in   1      static     shift mode
scan_en          in   1      static     shift enable
scan_in          in   8      scan_clk   chain inputs
scan_out         out  8      scan_clk   chain outputs
===============  ===  =====  =========  ===============================================

``div_phase`` as sampled at a core_clk rising edge is 0 at an edge where
qtr_clk also rises, and 1, 2 and 3 at the following three edges.
``rst_n`` is released at an edge where the sampled ``div_phase`` is 1.
The partition registers ``rst_n`` twice on core_clk, so its registers
enter and leave reset two core_clk cycles after the pin, at the edge
where the sampled ``div_phase`` is 3. The first qtr_clk edge at which it
takes a subcarrier is the one that follows, as it would be with the pin
alone.

``in_step``, ``in_slope`` and ``in_gain`` are read only with a subcarrier
that has ``in_sob`` at 1, and apply to it and to every later subcarrier
until the next ``in_sob``. With four lanes the partition takes a
subcarrier in any qtr_clk cycle. With three it takes one in at most three
of any four consecutive cycles.

Each subcarrier leaves as two half-clock beats with ``out_valid`` at 1 in
consecutive half_clk cycles: elements 0 to 7 in slots 0 to 7, then
elements 8 to 15 in slots 0 to 7 (slot s at [32s+31:32s]). With four lanes
the first beat always occupies a half_clk cycle that starts at a qtr_clk
rising edge. ``out_first`` is 1 with the first beat of a subcarrier that
had ``in_sob``. Subcarriers leave in the order they came, each a fixed
number of core_clk cycles after it entered, and ``out_data`` is 0 while
``out_valid`` is 0.
