Top floorplan check on a bad input
==================================

``make top-check`` reads a database and checks the macros (inside the die,
no overlap, u_beam0 to u_beam3 at R0, MY, MX and R180), every partition pin
centre against the top's M5 tracks, the SRAM pin sides, the keep-out, the
pins by edge and layer, the routing layers and the utilization. It exits
non-zero on any failure.

To see it fail, a copy of the placed database had u_beam1 moved 24 nm east,
half an M5 pitch, which puts every pin of the mirrored copy between two
tracks::

    $ make top-check TOP_CHECK_ODB=build/txbf/scratch/bad.odb
    pass  orientation: u_beam0..3 at R0, MY, MX, R180
    FAIL  m5_tracks: 380 of 1520 pins off the M5 grid, first ['u_beam1/core_clk at 144.180', ...]
    pass  keepout: (269.48 198.42) to the corner holds no cell, macro, row, strap or pin, ...
    1 failed
    make: *** [flow/txbf/rules.mk:95: top-check] Error 1

On the placed database itself every item passes::

    pass  m5_tracks: 1520 partition pin centres on M5 tracks (0.012 + k * 0.048 um)
    pass  keepout: (269.48 198.42) to the corner holds no cell, macro, row, strap or pin, blocked for placement and on M1 to M6
    pass  pins: east M4 257, east M6 256, south M5 6, south M7 161, west M4 66, west M6 66
    pass  utilization: 2735 um2 of cells (taps in) over 26618 um2 free, 10.3%; 16305 cells besides taps; die 300.024 x 228.960 um
    top check passed

No routing exists yet, so the layer item saw no signal wire, and the
keep-out item saw none on M1 to M6.
