Top level through placement
===========================

The top's stages (``make top``) ran on the top RTL and on early views of the
partition, written here from its placed database with one corner a session
and without ``set_driving_cell``. They are pre-route views with
ideal clocks, so the partition's arcs carry no insertion delay yet. Timing
is at the slow corner (SS, 100 C) with 5% derates, 3% setup uncertainty and
ideal clocks.

Placement stopped in timing-driven global placement
---------------------------------------------------

The first placement with ``global_placement -timing_driven`` aborted inside
the resizer's rebuffering::

    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)

It did so with one corner or two, with a stand-in partition view and with
the real one. With the divided clocks made plain clocks on the same pins it
went further and stopped on a port buffer instead::

    [CRITICAL RSZ-2008] buffering pin input185/Y: wire step options empty

Global placement now runs without timing, and ``repair_design`` and
``repair_timing`` after it do the timing work. They run in the same session
with the generated clocks and finish.

Placed timing
-------------

The worst paths were the domain reset, a core_clk register in the clock unit,
fanning out to the 512 egress registers on qtr_clk in one core cycle, and
the partitions' scan outputs::

    0* | ... | -268.565 | -268.6 | -21025.8 | 223 | u_egress.egr_data\[64\]
    final | 5 | 31 | 1 | 1 | 0 | -0.0% | 29.677 | 0.0 | 0.0 | 0 | u_egress.egr_data\[26\]$_SDFF_PN0

Repair met all four clocks, with 31 cells resized (26 to SLVT) and one
cloned:

==========  ==============  ==============  ====================================
Clock       Before repair   After repair    Worst path after
==========  ==============  ==============  ====================================
core_clk    +227.0 ps       +227.0 ps       u_beam1/scan_out[5] to scan_out[19]
half_clk    +289.5 ps       +235.1 ps       domain reset to u_beam1/rst_n
qtr_clk     -268.6 ps       +29.7 ps        domain reset to egress data
reg_clk     +5070.8 ps      +5070.8 ps      csr_addr to the read data register
==========  ==============  ==============  ====================================

The top's own cells are 15,395 after synthesis (3,104 flip-flops, 789
buffers) and 16,305 after placement (taps and end caps aside), 25% over the
estimate of 13,000 and within the ceiling of 26,000. Port buffers (809) and
repair buffers (904) replace 792 synthesis buffers. Utilization of the free
core is 10.3%.

Early sign-off
--------------

``signoff run signoff/txbf.toml --early build/txbf/place.odb`` first
failed on the port budgets. The SDC gave delays to ports that no
``[[timing.port]]`` entry covers in that mode, and ``constrained`` wants a
delay on every port in every mode::

    fail output_delay/shift: 547 outputs have no set_output_delay: csr_ack, ...
    fail output_delay/func: scan_out[0], ... : [0, 0] ns as written at SS (max above 0)

The project's configuration now gives those ports budgets of its own. The
functional ports take the scan ports' 4 ns in shift mode, and the scan
outputs take 100 ps on core_clk in functional mode, since a chain may end on
any clock of the core family. The run then gave::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL txbf (not signed off): 5 passed

``--only crossings`` on the placed netlist listed 134 crossings with no
entry, and passes (6 of 6) with the synchronizer and qualified entries now
in the configuration.

Not checked
-----------

Hold, clock trees and routing are past this stage. The partition views come
from a database without its final placement or tree, and the timing above
leaves out paths inside the partitions. The crossing run read the placed
netlist, not a final one.

Run 3
-----

The stages ran again on views written from the partition's run 5, after
the half_clk divider was given its own toggle state (synthesis had merged
it with ``div_phase[0]``, so a clock drove data pins) and after the
slope-table capture was rewritten. The die follows the partition's larger
outline, 304.34 x 231.12 um. Timing at the slow corner with ideal clocks::

    core_clk  setup slack    246.9 ps  from u_beam2/scan_out[7]  to scan_out[29]
    half_clk  setup slack    307.3 ps  from u_clkrst.core_reset_n$_SDFFE_PP0P_/QN  to u_beam1/rst_n
    qtr_clk   setup slack     31.0 ps  from u_clkrst.core_reset_n$_SDFFE_PP0P_/QN  to u_egress.egr_data[220]$_SDFF_PN0_/D
    reg_clk   setup slack   5054.5 ps  from u_clkrst.u_reg_rst_sync.sync_rst_n$_DFF_PN0_/QN  to csr_rdata[1]

The floorplan check passed every item (1,520 partition pins on M5 tracks,
orientations, keep-out, pin sides, SRAM pin bands), and
``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing. Hold was not
reported at this stage.

Run 4
-----

The same stages on the views of the routed and extracted partition
(``make top TOP_BEAM_VIEWS=build/txbf_beam/views``), whose arcs now carry
the partition's clock insertion. Nothing else changed::

    core_clk  setup slack    255.7 ps  from u_beam2/scan_out[6]  to scan_out[28]
    half_clk  setup slack    288.3 ps  from u_clkrst.core_reset_n$_SDFFE_PP0P_/QN  to u_beam1/rst_n
    qtr_clk   setup slack     31.0 ps  from u_clkrst.core_reset_n$_SDFFE_PP0P_/QN  to u_egress.egr_data[220]$_SDFF_PN0_/D

The floorplan check passed as before. The clocks are still ideal at the
top, so the partitions' insertion is not yet balanced against the top's
own registers; that waits for the top's clock tree. Continuous integration
keeps placing the top on the views of the placed partition, because it does
not route the partition.
