# units are ps and fF, as in the asap7 liberty

# clocks
# half_clk and qtr_clk are divided from core_clk by the top's clock unit and
# all three rise together at the partition's pins, so they are created here as
# synchronous clocks and every path among them is timed.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name half_clk -period 1777.8 [get_ports half_clk]
create_clock -name qtr_clk -period 3555.6 [get_ports qtr_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 53.34 [get_clocks half_clk]
set_clock_uncertainty -setup 106.67 [get_clocks qtr_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk half_clk qtr_clk}]

# pin-skew budget
# The top delivers the three clock pins within 20 ps of one another at SS and
# FF after extraction (specification, Clocks, pin-skew budget). A crossing
# between them holds against that spread on top of the 10 ps uncertainty, so
# that the partition's hold margin on its core, half and qtr crossings covers
# the pins' spread at the top; paths inside one clock keep 10 ps. In the flow,
# where scan_en is left free, this also covers the scan hops between clocks.
foreach from {core_clk half_clk qtr_clk} {
  foreach to {core_clk half_clk qtr_clk} {
    if {$from ne $to} {
      set_clock_uncertainty -hold 30 -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# scan held off
# scan_mode and scan_en are 0 in functional mode (interface manual, section Scan).
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# port budgets
# The partition's side gets about half of each cycle at the boundary, and the
# top keeps the other half for its register, wiring and repeaters. in_* come
# from the top's ingress register on qtr_clk, so they arrive 3555.6 / 2 =
# 1777.8 after the edge. out_* go to the top's combine on half_clk, so they
# must leave 1777.8 / 2 = 888.9 before the edge. rst_n and div_phase come from
# the top's clock and reset unit on core_clk and arrive 888.9 / 2 = 444.4
# after the edge. The shortest delays are 0, a top register right at the pins.
# The scan chain ports are static in this mode and are held to the core_clk
# budget of the other control ports.

# qtr_clk interface
set qtr_outside [at_mean_arrival qtr_clk]
set_input_delay {*}$qtr_outside -max 1777.8 [get_ports {in_valid in_sob in_data* in_step* in_slope* in_gain*}]
set_input_delay {*}$qtr_outside -min 0 [get_ports {in_valid in_sob in_data* in_step* in_slope* in_gain*}]

# half_clk interface
set half_outside [at_mean_arrival half_clk]
set_output_delay {*}$half_outside -max 888.9 [get_ports {out_valid out_first out_data*}]
set_output_delay {*}$half_outside -min 0 [get_ports {out_valid out_first out_data*}]

# core_clk interface
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 444.4 [get_ports {rst_n div_phase* scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n div_phase* scan_in*}]
set_output_delay {*}$core_outside -max 444.4 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
