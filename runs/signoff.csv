name,figure,value
txbf,bench_lanes,4
txbf,bench_latency_qtr_cycles,137
txbf,bench_subcarrier_cycles,4
txbf,bench_traffic_from_ns,6572
txbf,bench_traffic_to_ns,11156
txbf,cell_area_um2,2932.13
txbf,core_area_um2,69762.9
txbf,die_area_um2,70340
txbf,excepted_endpoints,284
txbf,exceptions,18
txbf,hold_slack_ns,0.007111
txbf,lane_cycles_per_subcarrier,16
txbf,latency_lane_budget,321
txbf,max_delays_ns,14.4445
txbf,period_ns,0.8889
txbf,power_mw,87.2782
txbf,setup_slack_ns,0.067198
txbf,synth_cells,15188
txbf,timed_endpoints,15892
txbf,wire_length_um,353643
txbf_beam,bench_lanes,4
txbf_beam,bench_latency_qtr_cycles,137
txbf_beam,bench_subcarrier_cycles,4
txbf_beam,bench_traffic_from_ns,6572
txbf_beam,bench_traffic_to_ns,11156
txbf_beam,cell_area_um2,4719.58
txbf_beam,core_area_um2,7847.54
txbf_beam,die_area_um2,8678.02
txbf_beam,excepted_endpoints,0
txbf_beam,exceptions,4
txbf_beam,hold_slack_ns,0.009044
txbf_beam,period_ns,0.8889
txbf_beam,power_mw,13.7805
txbf_beam,setup_slack_ns,0.029938
txbf_beam,synth_cells,36219
txbf_beam,timed_endpoints,10952
txbf_beam,wire_length_um,175431
