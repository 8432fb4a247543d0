# The extracted divided clocks arrive 8 to 16 ps after core_clk, so hold is
# repaired with twice the margin of the earlier stages.
set eco_hold_margin 10
set eco_slew_margin 10
