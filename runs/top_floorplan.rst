Top-level floorplan from the partition outline
==============================================

The first estimate of the plan (section Floorplan, Top level) was a die of
256 x 202 um from a partition of 106 x 53 um. The partition's own floorplan
now gives an outline of 127.44 x 65.88 um (its abstract, read by the top's
floorplan stage), so the top grows to 300.024 x 228.96 um. The stage derives
every figure below from the abstract, and reruns whenever it changes.

Outline
-------

The core sits two rows (0.54 um) inside the die on all sides, so the outer
rails and the ends of the grid stay clear of the pins on the die edge. The
partitions sit on the core's edges.

Height. Two partitions, two channels of 12 um and a spine of 72 um give
2 x 65.88 + 2 x 12 + 72 = 227.76 um, rounded up to 844 rows of 0.27 um, a
core of 227.88 um and a die of 228.96 um. The spine takes the rounding and is
72.12 um tall, from y = 78.42 to 150.54 um.

Width. Every partition signal pin is on M5 with its centre on the
partition's own M5 grid (0.012 um plus a multiple of 0.048 um). R0 and MX
keep a pin's x, so the west copies need an origin on a multiple of 0.048 um:
the first one inside the core is x = 0.576 um. MY and R180 map x to
127.44 - x, so the east copies need an origin of 0.024 um plus a multiple of
0.048 um. The largest such origin that keeps the channel at 12 um or less is
x = 139.992 um, which leaves a channel of 11.976 um. The strip of 32 um east
of the north-east copy ends the core at 299.484 um (298.944 um wide, a whole
number of sites), and the die at 300.024 um.

============================  ==========================================
Figure                        Value
============================  ==========================================
die                           300.024 x 228.960 um
core                          298.944 x 227.880 um at (0.54, 0.54)
partitions                    127.44 x 65.88 um
u_beam0 (R0, north-west)      (0.576, 162.540)
u_beam1 (MY, north-east)      (139.992, 162.540)
u_beam2 (MX, south-west)      (0.576, 0.540)
u_beam3 (R180, south-east)    (139.992, 0.540)
channels                      11.976 um between copies, 12 um to spine
keep-out                      x >= 269.484, y >= 198.420 um, to the corner
strip east of u_beam1         32.052 um
============================  ==========================================

The top check finds all 1,520 partition pin centres on the top's M5 tracks
(0.012 um + k x 0.048 um).

SRAMs
-----

All ten SRAMs are at R0, with their pins on the west edge, and sit in one
row at y = 92.88 um, the multiple of 2.16 um nearest the spine's
centreline. That is where the rows (0.27 um) and the M4 tracks that the
SRAM pins sit on (0.012 um plus a multiple of 0.048 um) meet. The bands
north and south of the row are 15.66 and 14.46 um.

The slope tables (``u_tables.g_table[0..1]``) are at x = 21.978 and
42.984 um beside the ingress. The scatter SRAMs go in pairs j and j + 4,
which store the same slots, side by side at 21 um pitch. The die is wider
than the first estimate, so the four pairs spread from x = 84 um to a 10 um
egress band at the east end, at 55.92 um pitch, and the combine's second
stage takes the gaps between them:

=====  ===========  ===========
Pair   SRAM j       SRAM j + 4
=====  ===========  ===========
0      83.970       104.976
1      139.914      160.920
2      195.804      216.810
3      251.748      272.754
=====  ===========  ===========

Each SRAM has a band of 4 um of rows on its pin side, under a soft
placement blockage, so that global placement leaves it to the pin access
and to the buffers that repair adds later.

Pins
----

=====  ============================================================  =====  =====
Edge   Pins                                                          Layer  Count
=====  ============================================================  =====  =====
west   ingress, every other pin, at spine height                     M4     66
west   ingress, the pins between                                     M6     66
east   egress, every other pin, at spine height below the keep-out   M4     257
east   egress, the pins between                                      M6     256
south  clocks, resets and div_sync, between the south copies         M5     6
south  register port under u_beam2                                   M7     83
south  scan_mode, scan_en and the 76 chain pins under u_beam3        M7     78
=====  ============================================================  =====  =====

On the west edge the north beams' data sits above the handshake and the
south beams' below. On the east edge element 0 is at the top.

All 812 pins are on whole tracks, spread evenly over their span. The M7
pins stop 0.34 um short of the core, where the M7 straps end.

Grid
----

M1 and M2 rails, M5 straps (0.12 um at 5.4 um pitch) over the standard-cell
areas, M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um) over everything
but the keep-out. The partitions' M5 supply pins meet the M6 straps, and the
SRAMs get M5 straps at 2.16 um pitch across their M4 stripes. The M6 to M7
vias have a cut pitch of 78 nm. pdngen draws no strap in the keep-out, which
is blocked on M1 to M7 while the grid is built and on M1 to M6 after.
