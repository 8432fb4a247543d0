Checks: four-state power-up and scan shift
==========================================

Four-state power-up
-------------------

``make xstate`` simulates the RTL of ``txbf`` in Icarus Verilog 13 from an
all-X start: both resets low from time 0 for 20 ns, core_clk at 0.8889 ns,
reg_clk at 10 ns, ``div_sync`` every fourth core cycle, scan and all other
inputs 0. From 4 core cycles after the assertion it looks after every
core_clk and reg_clk edge at ``ing_ready``, ``egr_valid``, ``csr_ack`` and
the domain reset, and requires ``egr_data`` and ``csr_rdata`` known and 0
while their valid or acknowledge is 0. From 14 core cycles on, half_clk,
qtr_clk and ``div_phase`` at the ports of ``u_beam0`` must be known, the
domain reset must end within 64 core cycles of the release and stay off,
and both divided clocks must run afterwards::

    xstate: domain reset released at 54.6674 ns, 97 qtr and 194 half rises after it, 953 checks
    xstate: PASS

Icarus does not compile the partition as written. ``txbf_beam_sine``
declares its tables as packed array parameters
(``localparam logic [255:0][14:0] RISING``, lines 41 and 42), which stops
it with "sorry: packed array parameters are not supported yet", and no
option helps. That module alone is elaborated by yosys through the slang
front end, as synthesis does, and written as Verilog into the build; the
written table gives 0 and 32767 at index 0, 23170 and 23170 at 128, and X
for an unknown index. The concurrent assertions of ``txbf_sram_256x64`` and
``txbf_scatter`` are dropped by ``-gsupported-assertions`` and are not
checked in this run. The remaining warnings (constant selects in
``always_comb`` of ``txbf_regs`` and ``txbf_beam_multiply``) only widen
sensitivity lists.

``make xstate-fault`` removes the reset of ``egr_valid`` from a copy of the
RTL, and the check fails as it must::

    xstate: egr_valid unknown at 28.9393 ns (core cycle 33)
    xstate: FAIL (68 errors)

Scan shift
----------

``make scan-shift`` writes each database as a netlist without supply pins,
traces every chain in the database from ``scan_in[k]`` through SI and QN
(and any buffer or inverter on a link) to ``scan_out[k]``, and simulates the
netlist with the kit's cell models in Icarus, renamed for the L and SL
cells. With ``scan_mode`` and ``scan_en`` at 1 and scan_clk on the three
clock pins, a pseudo-random pattern is shifted for the longest chain plus
384 cycles, and each output must repeat its input after exactly the
database's flop count, inverted when that count is odd. At the top the
partitions are empty modules, so only chains 0 to 5 are shifted.

The placed partition and the placed top pass::

    txbf_beam_place chain 2: database 326 flops, measured 326, ok
    txbf_beam_place chain 6: database 325 flops, measured 325 inverted, ok
    txbf_beam_place scan shift: PASS (8 chains, 710 cycles)
    txbf chain 1: database 517 flops, measured 517 inverted, ok
    txbf scan shift: PASS (6 chains, 901 cycles)

The scan stage's own database fails, on all eight chains::

    txbf_beam chain 0: database 325 flops, measured none, FAIL, pattern not found
    txbf_beam scan shift: FAIL (8 of 8 chains)

The chains trace whole in the database (325 325 326 325 325 326 325 326
flops), but the netlist written from it drives each ``scan_out[k]`` twice.
The stitch puts the port on a new net ``scan_out_k`` behind its buffer,
while the old tie-off, a TIELO behind a BUFx2 that synthesis added, is left
on a net named ``scan_out[k]`` without a port, and that name is written
unescaped, so it lands on the port bit. Chain 0's output is X in the 176
cycles where the chain gives 1 and 0 in the other 209. The tie removal of
the scan stage only finds a tie directly on the port net. Placement removes
the dead buffers, which is why the placed database passes; its eight TIELO
cells stay, each on a net without a load. With those eight
buffers deleted from a copy of the netlist, the scan stage's chains measure
their database lengths as well.

``make scan-shift-fault`` moves the scan input of one flop of a copy of the
placed partition's netlist onto its predecessor's scan input, and the check
fails with the chain a flop short::

    scan: \lane[1].u_lane.k2_sum[18]$_DFF_P_ now takes its scan input from _02386_
    txbf_beam_place chain 5: database 326 flops, measured 325 inverted, FAIL, length differs
    txbf_beam_place scan shift: FAIL (1 of 8 chains)

A missing database stops the check ("scan: no database ..."). Not checked:
the database trace's own failure paths (a fork, a loop, a chain that ends
away from its output) on a bad database, the partitions' chains through the
top, and shift timing, which the zero-delay models do not show.
