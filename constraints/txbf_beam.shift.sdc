# units are ps and fF, as in the asap7 liberty

# clocks
# In shift mode the top's muxes put scan_clk on the core_clk, half_clk and
# qtr_clk trees, so it is one clock on the three pins. One clock rather than
# three in a group keeps the name scan_clk that the limits hold, and times the
# chains that cross from one tree to another as the single clock they are.
create_clock -name scan_clk -period 10000 [get_ports {core_clk half_clk qtr_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# scan on
# scan_mode and scan_en are 1 in shift mode (interface manual, section Scan).
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# port budgets
# The chains get 4 ns at each end. The top's registers behind the other ports
# are on scan_clk in this mode too, and those ports get the same budget.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in* rst_n div_phase* in_valid in_sob in_data* in_step* in_slope* in_gain*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* rst_n div_phase* in_valid in_sob in_data* in_step* in_slope* in_gain*}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out* out_valid out_first out_data*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out* out_valid out_first out_data*}]
