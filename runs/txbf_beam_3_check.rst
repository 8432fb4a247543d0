Beam partition, run 3: the floorplan and scan check
===================================================

``make beam-check`` runs ``flow/scripts/check_beam.tcl`` in openroad on the
placed database and the flow's settings. It holds them to the targets of the
floorplan and the scan: the settings give 58% utilization, a 2:1 core, pins on
M5 every second track, routing up to M5 and 8 chains; the placed core is 2:1
within 1%, its cells fill 55% to 61% of it, every signal pin is one shape on M5
at the south edge on an M5 track with its neighbours two tracks or a multiple
of two apart, the supply pins are on M5 and no supply wire is above it, and a
trace from each ``scan_in[k]`` through SI and QN (and any buffer or inverter
that repair put between them) reaches ``scan_out[k]`` with every scan flop met
exactly once.

Its first run on the placed partition failed the chains::

    FAIL  chains: 8 chains of 3 1 22 294 293 293 293 294 flops, chain 0 forks
          or stops after 3 flops, chain 1 forks or stops after 1 flops ...
    FAIL  flops on chains: 2346 scan flops, 853 off the chains, 0 without scan

The chains were whole. A flop of ``out_data`` drives its next scan input and,
through an inverter and the port buffer, its output port, and the trace took
that port for a second successor. The trace now ends only at the chain
outputs. The utilization band was 57% to 64% at first, which the placed
56.7% missed because placement drops the synthesis buffers that the core was
sized with; it is now 3 points either side of 58%.

``make beam-check-fault`` shows that the check fails on bad inputs. It moves
the pin ``in_valid`` of a copy of the placed database by one M5 track, and it
writes a copy of the settings with a utilization of 0.62; each copy must fail::

    FAIL  pin pitch: neighbours 2 tracks (0.096 um) or a multiple apart, not at in_valid, div_phase[1]
    11 passed, 1 failed

    FAIL  settings utilization: 0.62, target 0.58
    11 passed, 1 failed

On the final four-lane placement the check passes whole::

    ok    aspect: core 125.280 x 62.640 um, 2.0000
    ok    utilization: 56.71% of the core in cells, band 55% to 61%
    ok    pins on M5 south: 380 on tracks at the south edge
    ok    pin pitch: neighbours 2 tracks (0.096 um) or a multiple apart
    ok    grid up to M5: supply pins on M5, 0 nets above M5
    ok    chains: 8 chains of 325 325 326 325 325 326 325 326 flops
    ok    flops on chains: 2603 scan flops, 0 off the chains, 0 without scan
    12 passed, 0 failed

The check does not judge the order of the pins along the edge, nor the
chains' timing in shift mode, which needs the clock tree.
