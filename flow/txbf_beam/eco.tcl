# Extraction took up to 20 ps from the sizing's setup slack on the rst_n fanout
# into the half_clk registers, which the hold budget between the partition's
# clocks pads (run 12: +10.7 ps repaired, -9.3 ps extracted), so setup is
# repaired with a 30 ps margin and hold with twice the earlier stages' margin
# over the uncertainty.
set eco_setup_margin 30
set eco_hold_margin 10
