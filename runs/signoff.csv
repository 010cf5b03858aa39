name,figure,value
order_encoder,bench_cycles,1491
order_encoder,bench_lane_cycles_per_message,8
order_encoder,bench_ungrouped_latency_cycles,9
order_encoder,cell_area_um2,23818.1
order_encoder,core_area_um2,65505
order_encoder,die_area_um2,66631.3
order_encoder,die_aspect_ratio,1.4
order_encoder,excepted_endpoints,288
order_encoder,exceptions,14
order_encoder,hold_slack_ns,0.007725
order_encoder,max_delays_ns,12.28
order_encoder,period_ns,1
order_encoder,power_mw,163.759
order_encoder,setup_slack_ns,0.061226
order_encoder,synth_cells,121466
order_encoder,timed_endpoints,140737
order_encoder,wire_length_um,1.40522e+06
