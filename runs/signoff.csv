name,figure,value
txbf_beam,bench_lanes,4
txbf_beam,bench_latency_qtr_cycles,137
txbf_beam,bench_subcarrier_cycles,4
txbf_beam,bench_traffic_from_ns,6572
txbf_beam,bench_traffic_to_ns,11156
txbf_beam,cell_area_um2,4652.41
txbf_beam,core_area_um2,7847.54
txbf_beam,die_area_um2,8678.02
txbf_beam,excepted_endpoints,0
txbf_beam,exceptions,4
txbf_beam,hold_slack_ns,0.006787
txbf_beam,period_ns,0.8889
txbf_beam,power_mw,13.7234
txbf_beam,setup_slack_ns,-0.003662
txbf_beam,synth_cells,36327
txbf_beam,timed_endpoints,10944
txbf_beam,wire_length_um,167947
