set design txbf_beam
set func_sdc constraints/txbf_beam.func.sdc

# libraries
set vts {L SL}
set driver_vt R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFL* SDFL* *_ASAP7_75t_R}

# floorplan
set utilization 0.58
set aspect 2.0
set core_margin 2.16
set pin_layer M5
set pin_pitch_tracks 2
set pin_size {0.024 0.192}
set pin_inset 2.0
set pins_east {
  core_clk half_clk qtr_clk scan_mode scan_en scan_in* scan_out*
  rst_n div_phase* in_valid in_sob in_step* in_slope* in_gain* in_data*
  out_first out_valid
}
set pins_spread {out_data*}

# power grid
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# scan
set scan_chains 8
set scan_in scan_in
set scan_out scan_out
set scan_enable scan_en
set scan_band_rows 10

# placement
set place_density 0.68
set cell_padding 0
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set layer_adjustment 0.25
set slvt_share_max 0.28

# clock tree
set clock_ports {core_clk half_clk qtr_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_max 40
# The kit allows no M4 or M5 wire of twice the minimum width (M4.W.3 and
# M5.W.3 in its deck), so the clock rule doubles the spacing only.
set clock_spacing {M4 *2 M5 *2}
# Hold is repaired 15 ps past the FF uncertainty: extraction read 4 ps less than
# the global route's estimate (run 7), and flat timing reads a block's hold a few
# ps worse than the block alone.
set hold_margin 15
# Slew and load are repaired with a fifth in hand: extraction read the slew of
# one repair buffer's 84 loads at 0.356 ns where the estimate met 0.32 (run 7).
set slew_margin 20
set cap_margin 20

# routing and fill
set route_threads 8
set antenna_iterations 5
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set physical_cells {TAPCELL_* DECAP* FILLER*}
