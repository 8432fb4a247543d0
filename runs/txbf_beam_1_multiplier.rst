Beam partition, run 1: the lane multipliers
===========================================

The first four-lane RTL was synthesized with the settings of
``flow/txbf_beam/config.mk`` (36,921 cells, 4,388 um2, 2,004 flops) and taken
through floorplan, grid and scan. Timing-driven global placement ended with a
worst slack of -418 ps on core_clk and 377 failing endpoints, and
``repair_timing`` made no progress in fifteen minutes, so the run was stopped
there.

The worst path on the scan stage's placement, at the slow corner with
derates and uncertainty::

    Startpoint: four.u_phase.lane_ysum[3]$_DFFE_PP_ (core_clk)
    Endpoint: lane[2].u_lane.k1_low[24]$_DFF_P_ (core_clk)
      60.0   60.0 ^ four.u_phase.lane_ysum[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      52.3  112.3 ^ _37468_/Y (BUFx2_ASAP7_75t_L)
     ...  eight buffers in a row
      78.7  576.9 ^ _39672_/Y (BUFx2_ASAP7_75t_L)
     ...  partial products, compressors and a carry chain of six MAJx2
      48.8 1490.6 ^ _40023_/Y (XNOR2x2_ASAP7_75t_L)
     -668.7   slack (VIOLATED)

Two things made it long. The subcarrier sum ``lane_ysum`` is shared by the
four lanes and feeds every partial product of the k1 multipliers, so abc
hung a chain of eight buffers on it (577 ps before any logic). Behind that,
each 17 x 8 product was built as an array in one core cycle and ended in a
ripple of majority gates into the 25-bit register.

The lane was then rebuilt in the RTL: radix-4 Booth rows and a carry-save
tree per multiplier, the products registered as sum and carry, and the
carry-propagate add of the post-adds in the stage after them. The flow now removes the synthesis
buffers before timing-driven placement and lets repair buffer the shared
operands by placement.

=================  ==============  =================
figure             run 1           run 2 (new lane)
=================  ==============  =================
stage reached      global place    detailed place
core_clk WNS       -418 ps (gpl)   -3.9 ps
core_clk TNS       -136,856 ps     -7.5 ps
half_clk WNS       +62.8 ps (est)  +82.9 ps
qtr_clk WNS        +95.6 ps (est)  +134.2 ps
synthesized cells  36,921          35,571
=================  ==============  =================

Not checked in run 1: hold, congestion and the scan chains' timing.
