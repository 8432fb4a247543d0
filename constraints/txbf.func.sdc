# units are ps and fF, as in the asap7 liberty

# core family
# half_clk and qtr_clk are created on the outputs of their clock muxes, one cell after
# the divider registers, because a generated clock on a register's own output stops the
# tree builder. Each mux is a kit cell under a fixed instance name (the clock mux
# wrapper), so that these pins are the same in every netlist from synthesis to the
# routed one. Paths among the three are timed in one core cycle.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clkrst.u_half_mux.u_mux/Y]
create_generated_clock -name qtr_clk -source [get_ports core_clk] -divide_by 4 \
  [get_pins u_clkrst.u_qtr_mux.u_mux/Y]

# register port
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 53.34 [get_clocks half_clk]
set_clock_uncertainty -setup 106.67 [get_clocks qtr_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk half_clk qtr_clk reg_clk}]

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

# scan held off
# scan_mode and scan_en are 0 in functional mode, which selects the functional clocks
# at the muxes. The chain inputs are 0 too (interface manual, section Scan).
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# scan_clk is stopped in functional mode, so that nothing is timed from it.
set_case_analysis 0 [get_ports scan_clk]

source /opt/signoff/sdc.tcl

# ingress
# The layer mapper is two blocks away and takes half of the qtr_clk cycle.
set qtr_outside [at_mean_arrival qtr_clk]
set_input_delay {*}$qtr_outside -max 1780 [get_ports {ing_valid ing_sob ing_eob ing_data*}]
set_input_delay {*}$qtr_outside -min 0 [get_ports {ing_valid ing_sob ing_eob ing_data*}]
set_output_delay {*}$qtr_outside -max 1780 [get_ports ing_ready]
set_output_delay {*}$qtr_outside -min 0 [get_ports ing_ready]

# egress
# The IFFT is adjacent and takes 45% of the qtr_clk cycle.
set_output_delay {*}$qtr_outside -max 1600 [get_ports {egr_valid egr_data*}]
set_output_delay {*}$qtr_outside -min 0 [get_ports {egr_valid egr_data*}]

# scan outputs
# In functional mode each scan_out carries the last register of its chain, in any of
# the core family, and nothing reads it. It is timed against core_clk with a small
# outside delay, so that every output is timed in this mode too.
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# div_sync
set_input_delay {*}$core_outside -max 400 [get_ports div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports div_sync]

# register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 4000 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata*}]

# asynchronous resets
# core_rst_n and reg_rst_n are asynchronous inputs, asserted at any time and released
# through txbf_rst_sync. Their wires to the synchronizers are bounded by one period of
# the capturing clock, and have no hold check. The input delays of 0 only keep the
# ports clocked for check_setup, and the bound replaces them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# reg_clk crossings
# reg_clk is asynchronous to the core family. Every crossing is a txbf_sync or the
# command channel's held data, whose request or acknowledge crosses through one, so
# each path is bounded by the period of the faster clock of its pair, from register to
# register with no clock latency, and has no hold check.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks qtr_clk]
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks qtr_clk] -to [get_clocks reg_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks qtr_clk]
set_false_path -hold -from [get_clocks qtr_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
