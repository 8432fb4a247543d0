# units are ps and fF, as in the asap7 liberty

# scan clock
# With scan_mode at 1 the four clock muxes pass scan_clk to the core, half, qtr and reg
# trees, so it is the only clock and every chain is timed against itself.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan on
# scan_mode and scan_en are 1 in shift mode (interface manual, section Scan).
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {core_clk reg_clk}]

# Both resets are held released while the chains shift, so that the synchronizers and
# the registers behind them shift like any other.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

source /opt/signoff/sdc.tcl

# port budgets
# The chains get 4 ns at each end. The registers behind the functional ports are on
# scan_clk in this mode too, and those ports get the same budget.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* div_sync ing_valid ing_sob ing_eob ing_data* csr_req csr_we csr_addr* csr_wdata*}]
set scan_outputs [get_ports {scan_out* ing_ready egr_valid egr_data* csr_ack csr_rdata*}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
