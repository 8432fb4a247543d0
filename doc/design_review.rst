Plywood-TXBF design review
==========================

The plan was reviewed before design work against the requirements and the
plan alone, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each row gives the
failing case, its severity, the fix taken into the plan (or the reason for
none), and the test or run that covers it. A second pass over the reset,
alignment and disable rules added rows S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At full rate a block closed early by a stray ``ing_sob`` (after 11
       subcarriers, say) lets the next block but one start writing its bank
       while the old block's subcarriers 0 to 63 are still unread, 54 qtr
       cycles early, and the writer never falls back behind the reader.
     - high
     - The block counter sets the boundaries (always 128 accepted
       subcarriers). Markers are only checked and flagged. Realignment only
       after reset or enable. The writer holds ``ing_ready`` low rather than
       overwrite an unread word.
     - Bench run ``test=framing`` (early and late ``ing_sob`` at full rate,
       then clean blocks, against the model) with the scatter buffer's
       read-before-overwrite assertion on.
   * - R2
     - With dividers reset like every other register, half_clk and qtr_clk
       stop during reset, so no divided-clock register is ever reset and a
       four-state run keeps the divider unknown. A 0.5 ns ``core_rst_n``
       pulse gives an internal reset shorter than a qtr_clk period, which
       the reg_clk side can miss.
     - high
     - The reset sequencer of the plan: domain reset first with the
       dividers running, dividers parked and restarted, domains released at
       least 32 core cycles after the restart. Any pulse gives the whole
       sequence, and the core domain stays in reset for at least 48 core
       cycles, so the register block always sees it.
     - Bench run ``test=reset_core`` (0.5 ns and 20 ns pulses in traffic at
       different divider phases, a transfer in the first cycle after
       release, a table access in flight), and the four-state Icarus run
       from power-up (``make xstate``).
   * - R3
     - The prefetch reads block N + 1's entries during block N, so a swap
       requested in block N shows in STATUS at the boundary but first
       weights block N + 2. A swap during the four prefetch reads tears a
       block. Block 0 after enable has no block ahead in which to be
       fetched.
     - high
     - A swap is sampled once per block, when the prefetch starts, and the
       table, the port's shadow and STATUS change together. A swap while
       idle takes effect at once. ``ing_ready`` stays low after enable until
       block 0's entries are loaded. A core reset returns the active table
       to table 0.
     - Bench run ``test=swap`` (tables A and B, swaps before, during and
       after the prefetch, two swaps in one block, a block in the first
       cycle after enable), against the model.
   * - R4
     - Three lanes may come nearest the cell estimate, but goals written
       for four lanes (4.0 core cycles per subcarrier, 144 qtr cycles)
       can never be met at three (5.33 and about 183).
     - high
     - The bench prints ``FIGURE lanes``, and the goals are formulas of it
       that state the requirement at either lane count.
     - The goals check of a full sign-off run on the workload run.
   * - R5
     - The partition is limited to M1 to M5, and M5 is vertical in ASAP7,
       so a clock planned on M5 and above has no horizontal layer in the
       partition.
     - high
     - Partition clocks on M4 and M5, top clocks on M5 to M7, with a
       double-spacing rule (the kit forbids the double width). The rule
       covers every net of the trees in both modes, the scan clock's nets
       to the clock muxes included: trunk nets stay on the clock layers but
       for 1 um stubs at their pins, and a leaf net may leave them for
       straight pieces of at most 15 um (specification, Clock trees). The
       top types the scan clock's nets as clock nets before global route,
       and leaves no register on a net that drives tree buffers, since
       global route then takes the whole net for a leaf.
     - The layout review's R5 on the routed databases of both levels, as
       the specification states the rule. The release 1.3 run misses it
       by 16.4 um in the partition and 188.3 um at the top (release 1.2:
       16.4 and 26.8 um; release 1.1: 47.6 and 188.5 um; release 1.0: 72.8
       and 222.3 um). The partition's share and 42.7 um of the top's are
       pieces of 2.64 um or less where the detailed router reaches a
       buffer's, mux's or partition's pin from beside it. The other 145.6
       um at the top lie on two trunk nets that the global router's
       overflow iterations route on M4 beside the SRAM row, although its
       first pass keeps them on the clock layers. Both levels hold the
       clock cells through their legalizations and route globally once
       more after the last incremental route, and the top's leaf pieces
       stay within 15 um with smaller leaf clusters and the far-leaf cut
       at 15 um.
   * - R6
     - The platform's model of ``fakeram_256x64`` ORs each write into the
       old word, so from an all-ones or unknown start every read is wrong
       and no bench run could pass.
     - high
     - The project's own model of the macro (plain write, undefined data
       after a cycle without ``ce_in``), named as the macro's model at both
       levels.
     - Gate-level workload run from the all-ones start (sign-off gatesim).
       Not run yet.
   * - R7
     - Eight scatter SRAMs side by side are 134 um wide, more than the 128
       um from the die centre to the east edge, before any pin-side band or
       hold buffers.
     - high
     - Scatter SRAMs at about 21 um pitch from about x = 84 um to the
       egress, slope tables at the west end, a 4 um band on each pin side.
     - The top's floorplan check (macros inside the die, no overlap, free
       pin side), and global-route overflow at the SRAM pin faces. Not run
       yet.
   * - R8
     - At four lanes a bus slot pair carries element pair j in one
       half-clock cycle and pair j + 4 in the next, so one combine feeds two
       SRAMs that write in different halves. At three lanes a pair can
       arrive in a read cycle.
     - medium
     - SRAMs j and j + 4 side by side, sharing a combine. The two groups of
       four write and read in opposite half-clock phases. Each scatter
       wrapper has a one-word write holding register and a read capture
       register.
     - Scatter-buffer assertions (each SRAM writes only in its write phase,
       no read is lost) in every bench run, and ``latency_qtr_cycles`` of
       the workload run.
   * - R9
     - A Q1.15 phasor cannot hold cos 0 = +1.0, and element 0 has phase 0
       on every subcarrier, so element 0 would be inverted.
     - medium
     - The phasor is clamped at +32767, in the RTL and the model alike.
     - Bench run ``test=phasor`` (step and slope zero, a constant
       subcarrier, quarter-turn phases).
   * - R10
     - A ``div_sync`` one core cycle late in traffic makes the divider hold
       one cycle, which shifts the divided edges against the free-running
       core pipeline and corrupts subcarriers.
     - medium
     - Realignment only while idle (reset included). While running or
       draining a disagreeing pulse sets STATUS.sync_error and the phase is
       kept.
     - Bench run ``test=divsync`` (pulses early and late by 1, 2 and 3 core
       cycles in traffic and while idle).
   * - R11
     - A mirrored partition maps pin x to S - x, and no offset S puts both
       its M3 and its M5 pins on the top's tracks.
     - medium
     - Every partition signal pin on M5, and each copy placed so that its
       M5 pins fall on the top's M5 tracks.
     - The top's floorplan check of every partition pin centre against the
       top's track grid. Detailed-route pin access not run yet.
   * - R12
     - The ``cells`` ceilings (50,000 and 26,000) are twice the estimates,
       so a netlist of three times the estimate passes the size check.
     - rejected
     - No change. ``cells`` is a ceiling on the synthesized netlist, set at
       twice each level's estimate because synthesis settings alone move
       the count by half. The estimate is held by choosing the lane count
       nearest 25,000 placed cells, and the partition's utilization by the
       floorplan check.
     - The size check and the floorplan check.
   * - S1
     - After a core reset alone the dividers restart at a phase set by the
       release, while CTRL.enable is still 1. With no ``div_sync`` pulse in
       the short window before the domains leave reset, the datapath runs
       unaligned, and the next pulse only sets a status bit. Data is then
       sampled two core cycles off the neighbours' edge.
     - high
     - After every core reset STATUS.aligned is 0, and the datapath stays
       idle (``ing_ready`` and ``egr_valid`` at 0) until a pulse has been
       seen and the dividers agree with it.
     - Bench run ``test=reset_core`` with ``div_sync`` withheld after the
       reset.
   * - S2
     - The top's IR-drop check carries only the SRAMs' 12 mW, because the
       partition macro has no stated power, while the partitions draw most
       of the current through the top's straps.
     - high
     - The top's sign-off configuration gives the partition macro its own
       workload power at its M5 supply pins, and the 2% limit stays. The
       rows within 1.08 um of a partition's north and south edges are cut,
       since the top's M5 straps stop 1 um short of the partitions and those
       rows had no strap via over the partitions' width.
     - Top-level ir check of a full sign-off run. Sign-off draws each copy's
       own-run power (13.8 mW in partition run 12) as the current of one
       instance, which its voltage table places at the copy's centre.
       Run top 9 and the release run pass it, 0.51% on VDD and 1.31% on
       VSS.
   * - S3
     - A core reset alone returns the active table to table 0, which may
       never have been written, while CTRL.enable stays 1 in the register
       domain. The datapath would restart with random coefficients before
       the register block could clear the enable.
     - high
     - Every core reset leaves the datapath idle with the enable not armed.
       The datapath runs only after it has seen CTRL.enable at 0 and then 1,
       and the register block clears CTRL.enable when it sees the reset.
     - Bench run ``test=reset_core`` (reset in traffic, then checks that
       ``ing_ready`` stays 0 until enable is written again). Bench run
       ``test=arming`` stops reg_clk across a core reset, so that CTRL.enable
       stays 1, and checks that the datapath stays idle until enable is
       written 0 and then 1.
   * - S4
     - An asynchronous reset that clears the divider cuts a divided clock
       pulse short while the slope tables are being read and written, and
       can corrupt table words that are used after the reset.
     - high
     - Reset assertion is synchronized to core_clk. The domains are reset
       first with the dividers running until every SRAM enable is off, and
       only then are the dividers parked, synchronously.
     - Bench run ``test=reset_core`` compares traffic after the reset,
       which uses the tables written before it.
   * - S5
     - Disable is undefined for blocks in flight. Stopping the egress in
       mid-block shifts every later block at the IFFT, and letting it drain
       while the clock unit realigns stretches qtr_clk in mid-block.
     - high
     - On disable the partial input block is discarded, complete blocks
       drain whole, and only then is the datapath idle and the divider free
       to realign. ``egr_valid`` falling before 128 beats (only on a core
       reset) abandons the block.
     - Bench run ``test=gaps`` (disable in mid-block, drain, re-enable).
