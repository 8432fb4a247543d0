# Extraction left core_clk and half_clk a few ps short at SS (run 9), and the
# divided clocks arrive 8 to 16 ps after core_clk, so setup is repaired with a
# 10 ps margin and hold with twice the earlier stages' margin over the uncertainty.
set eco_setup_margin 10
set eco_hold_margin 10
