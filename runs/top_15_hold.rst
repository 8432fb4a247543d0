Runs top 15 to 18: hold repair at its causes, and the egress reset
===================================================================

Release 1.2's top had 4,645 hold buffers among its 22,572 cells and met
setup at SS by +9.8 ps, on the domain reset into the egress's synchronous
resets (runs/release_1_2.rst, runs/hold_classes.txt of that run). These
runs take up both.

Causes read from release 1.2
----------------------------

Hold buffers added by each stage of the release 1.2 run, from its stage
logs (``Inserted N hold buffers``):

=======================================  =========
Stage                                    Buffers
=======================================  =========
tree, shift mode (cts_shift)             1,947
tree, functional (cts_hold)              1,459
global route, shift mode (route_shift)   899
detail stage, functional                 124
ECO round 1, functional and shift        29 + 141
ECO round 2, functional and shift        1 + 21
total ``hold*``                          4,621
=======================================  =========

Three causes were read from the paths and the stage scripts, on release
1.2's tree database (``cts_setup.odb``) at FF:

- Every hold repair drew on BUFx2 alone, because the platform bars every
  xp67 cell and with it the kit's HB delay cells. With the HB cells freed
  for the shift stage alone, the same endpoints and margin took 873
  HB4xp67 where release 1.2 took 1,947 BUFx2.
- The functional repairs after the tree and in the detail stage ran with
  the scan enable free (``unset_case_analysis`` on the scan ports) and 15 ps
  of margin, so they padded the scan hops under the functional clocks,
  which sign-off never times: at a 15 ps margin 2,115 endpoints fell short
  by 18,571 ps in all, 1,159 of them scan inputs, 460 SRAM inputs and 305
  half_clk-to-qtr_clk D inputs. With scan_en at 0, as sign-off times the
  functional mode, and 5 ps of margin, 664 endpoints fell short by 7,215 ps.
- The shift-mode repair before it pads the functional D inputs too, since
  the scan flip-flop's hold check on D does not depend on its scan enable.
  Below 5 ps in shift mode: 1,072 endpoints (507 D inputs, 447 SRAM
  inputs, 85 scan inputs), 12,267 ps in all. After a shift repair with HB
  cells, the functional repair with scan_en at 0 found no endpoint below
  5 ps (``RSZ-0033``), where release 1.2's had padded 1,459.

The margins were then set from the constraints (specification, section
Hold repair): 5 ps after the tree in both modes, 10 ps for shift mode on
the global route, 5 ps functional on the global route and 7 ps in the ECO,
in place of 15, 10, 15 and 10 ps on top of the specification's 10 ps of
hold uncertainty.

The SRAM inputs, the largest class, have more than 1,000 ps of setup at SS
and the SRAM outputs more than 1,200 ps, so clocking the SRAMs earlier
would trade setup for hold; it was not tried, since half_clk's skew at SS
is already 72.8 ps of the 100 ps limit (runs/clock_budget.txt of release
1.2) and the SRAMs' clock pins are on its leaves.

Run top 15
----------

Release 1.2's build folders with the egress reset copy in the RTL
(``txbf_clkrst``, specification section RTL freeze), the HB cells freed
for the hold repairs and the new margins, eight threads. The tree stage's
shift repair inserted 886 HB buffers for 1,100 endpoints and the
functional repair after it found none below 5 ps. The shift stage on the
global route stopped; its log was lost with the machine it ran on, and
run top 16 met the same stop.

Run top 16
----------

``make signoff`` on a clean checkout of commit 5a1fffa (the first try of
release 1.3), eight threads. The partition rebuilt release 1.2's and
signed off (SIGNOFF PASS, 27 checks). At the top::

    cts_shift:   worst slack min -49.51
                 [INFO RSZ-0046] Found 1100 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 886 hold buffers.
    cts_hold:    [INFO RSZ-0033] No hold violations found.
    route:       [INFO RSZ-0038] Inserted 958 buffers in 467 nets.
                 WNS -182.121 before setup repair, 28.391 after
    route_shift: worst slack min -12.57
                 [INFO RSZ-0046] Found 465 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 409 hold buffers.
                 scan_clk into the clk_half mux: 0 buffers added, ...
                 [ERROR EST-0104] inconsistent parasitics state
                 Error: route_shift.tcl, 109 EST-0104

The qtr_clk scan mux was 29.0 ps behind the latest pin, so the stage
inserted a trim buffer, and ``insert_buffer`` itself raised EST-0104. Three
short trials on run top 16's ``route_setup.odb``, the hold repair left out:
with the repair on BUFx2 alone the stage stopped the same way, so the HB
cells are not the cause; ending and restarting the incremental global
route around the insertion did not help; estimating parasitics from the
placement before ``insert_buffer`` did, and one BUFx4 brought the pin to
5.1 ps behind the latest. Commit 7c010ff makes that the stage's way.

Run top 17
----------

Commit 7c010ff from run top 16's route_setup.odb (the partition views of
run top 16), six threads, through both ECO rounds; not signed off.

================================  =======================================
Stage                             Figures
================================  =======================================
route_shift                       409 hold buffers; worst hold -4.92 ps
                                  after the chains' trim
detail stage                      6 endpoints, 6 hold buffers; 0 router
                                  violations
ECO 1, setup at SS                -75.9 ps before, +31.5 ps after 2 Vt
                                  swaps
ECO 1, hold at FF                 functional 60 endpoints (-18.9 ps), 58
                                  cells; shift 139 (-9.5 ps), 114 cells
ECO 2, setup at SS                -63.3 ps on the first round's extraction,
                                  +12.1 ps after 8 cells resized
ECO 2, hold at FF                 functional 15 cells, shift 23 cells
ECO 2, extracted report           setup at SS -71.9 ps (tns -3,425.9 ps);
                                  hold at FF +7.0 ps in both modes
hold buffers in all               1,511 (release 1.2: 4,621 ``hold*``)
================================  =======================================

The worst setup path at SS on the first round's extraction (OpenSTA, slow
corner alone) starts at the new copy and ends at ``egr_data[28]``::

    3202.26 ^ u_clkrst.egress_rst_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      88.92 v hold4726/Y (HB4xp67_ASAP7_75t_L)
      39.87 v hold4238/Y (BUFx4_ASAP7_75t_SL)
      ...   NOR2x2, NAND2x2 (the shared reset-and-valid term), 4 wire
            buffers, BUFx2, 3 load buffers
     104.00 ^ _19460_/Y (NOR2x1_ASAP7_75t_L)
    3935.47 ^ u_egress.egr_data[28]$_SDFF_PN0_/D
    4016.84 capture clock at the register, -106.67 uncertainty,
            -46.51 setup
     -63.32 slack (VIOLATED)

The copy stands among the egress's registers, but its term still fans out
to 512 data registers along the egress, 689 ps from the copy's clock pin
to D at SS. At FF the top's core_clk registers are clocked ahead of the
qtr_clk registers (mean insertion 278.5 against 337.5 ps in the routed
report), and in shift mode the copy's clock arrives at 308.5 ps and the
egress's at 377.5 ps, so the short path from the copy needs about 50 ps
of hold padding. The hold repairs put an HB4xp67 at the copy's output; the
setup ECO swapped it to a BUFx4, and the next hold repair put a second HB4
in front of it. Setup at SS and hold at FF then trade against each other on
one net: the ECO's own estimate was +12.1 ps and its extracted report
-71.9 ps.

The egress's data registers are reset only to keep ``egr_data`` at 0 while
``egr_valid`` is 0 (interface manual, section Egress). Commit 2c00dd6 gates
``egr_data`` with ``egr_valid`` at the port instead and takes the reset off
the 512 data registers, so the copy drives 63 synchronous resets and the
512-load term is a qtr_clk path with a whole qtr_clk cycle (specification,
section RTL freeze). The bench's 17 runs pass on the RTL, latency 137.

Run top 18 and the second release try
-------------------------------------

Commit 2c00dd6, twice: in the working build from run top 16's partition
views (six threads), and from a clean checkout by ``make signoff`` (eight
threads), whose partition again signed off (SIGNOFF PASS, 27 checks). With
the reset off the data registers, the top's setup at SS after the tree
stage and on the global route read, against run top 16 (whose tree and
route stages run top 17 continued):

=========================================  ============  ============
Figure                                     Run top 16    Run top 18
=========================================  ============  ============
setup at SS on the global route, before    -182.1 ps     -15.6 ps
repair
setup at SS after the route stage's        +28.4 ps      +43.0 ps
repair (worst: ``qtr_divided``)
shift-mode hold repair after the tree      1,100         774
(endpoints; buffers)                       886           592
functional hold repair after the tree      none below    none below
                                           5 ps          5 ps
=========================================  ============  ============

Both builds stopped in the shift stage on the global route, after its
hold repair (370 buffers in the clean build), with
``Error: route_shift.tcl, 68 no path from scan_clk to the clk_reg mux``.
The walk from scan_clk to the four clock muxes stopped at 16 cells, and
the reg_clk mux stood 17 deep: the tree stage's shift-mode balance had
put 15 BUFx4 ahead of it (13 in release 1.2). Commit c9c0d60 lets the walk
go 40 cells deep.

Run top 19
----------

Commit c9c0d60 in the working build, on run top 16's partition views, six
threads, from the tree stage through both ECO rounds. Hold buffers added
by each stage (``Inserted N hold buffers``), and the ECO's extracted
reports:

=======================================  =============  ============
Stage                                    Release 1.2    Run top 19
=======================================  =============  ============
tree, shift mode (cts_shift)             1,947          592
tree, functional (cts_hold)              1,459          0
global route, shift mode (route_shift)   899            370
detail stage, functional                 124            1
ECO round 1, functional and shift        29 + 141       17 + 90
ECO round 2, functional and shift        1 + 21         14 + 13
total ``hold*``                          4,621          1,097
setup at SS, functional, after the ECO   +9.8 ps        +59.5 ps
hold at FF after the ECO, func / shift   +10.7 / +10.3  +7.1 / +7.1
=======================================  =============  ============

Release 1.2's setup and hold figures are its sign-off's; run top 19's are
the ECO's extracted reports (``eco_slow_func.rpt``, ``eco_fast_func.rpt``,
``eco_fast_shift.rpt``), which read the same worst hold as sign-off in
release 1.2. The ECO's first round found setup at SS at +59.5 ps on the
routed extraction and resized nothing.
