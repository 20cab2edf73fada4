name,figure,value
c2c_gateway,bench_cycles,3487
c2c_gateway,bench_inbound_dat_per_cycle,1
c2c_gateway,bench_inbound_req_per_cycle,1
c2c_gateway,bench_latency_in_bp_cycles,4
c2c_gateway,bench_latency_in_cycles,3
c2c_gateway,bench_latency_out_bp_cycles,6
c2c_gateway,bench_latency_out_cycles,4
c2c_gateway,bench_outbound_dat_per_cycle,1
c2c_gateway,bench_outbound_msg_per_cycle,1
c2c_gateway,cell_area_um2,19487.5
c2c_gateway,core_area_um2,44503.8
c2c_gateway,die_area_um2,46402.2
c2c_gateway,excepted_endpoints,5294
c2c_gateway,exceptions,14
c2c_gateway,hold_slack_ns,0.004421
c2c_gateway,max_delays_ns,10.943
c2c_gateway,multicycles,11
c2c_gateway,period_ns,0.943
c2c_gateway,power_mw,119.858
c2c_gateway,setup_slack_ns,0.01563
c2c_gateway,synth_cells,88784
c2c_gateway,timed_endpoints,128578
c2c_gateway,wire_length_um,1.31626e+06
c2c_gateway_orphan,bench_cycles,3487
c2c_gateway_orphan,bench_inbound_dat_per_cycle,1
c2c_gateway_orphan,bench_inbound_req_per_cycle,1
c2c_gateway_orphan,bench_latency_in_bp_cycles,4
c2c_gateway_orphan,bench_latency_in_cycles,3
c2c_gateway_orphan,bench_latency_out_bp_cycles,6
c2c_gateway_orphan,bench_latency_out_cycles,4
c2c_gateway_orphan,bench_outbound_dat_per_cycle,1
c2c_gateway_orphan,bench_outbound_msg_per_cycle,1
c2c_gateway_orphan,cell_area_um2,19490.2
c2c_gateway_orphan,core_area_um2,44503.8
c2c_gateway_orphan,die_area_um2,46402.2
c2c_gateway_orphan,excepted_endpoints,5298
c2c_gateway_orphan,exceptions,14
c2c_gateway_orphan,hold_slack_ns,0.004421
c2c_gateway_orphan,max_delays_ns,10.943
c2c_gateway_orphan,multicycles,11
c2c_gateway_orphan,period_ns,0.943
c2c_gateway_orphan,power_mw,119.863
c2c_gateway_orphan,setup_slack_ns,0.013772
c2c_gateway_orphan,synth_cells,88813
c2c_gateway_orphan,timed_endpoints,128586
c2c_gateway_orphan,wire_length_um,1.31677e+06
c2c_gateway_reserve,bench_cycles,3487
c2c_gateway_reserve,bench_inbound_dat_per_cycle,1
c2c_gateway_reserve,bench_inbound_req_per_cycle,1
c2c_gateway_reserve,bench_latency_in_bp_cycles,4
c2c_gateway_reserve,bench_latency_in_cycles,3
c2c_gateway_reserve,bench_latency_out_bp_cycles,6
c2c_gateway_reserve,bench_latency_out_cycles,4
c2c_gateway_reserve,bench_outbound_dat_per_cycle,1
c2c_gateway_reserve,bench_outbound_msg_per_cycle,1
c2c_gateway_reserve,cell_area_um2,19499.2
c2c_gateway_reserve,core_area_um2,44503.8
c2c_gateway_reserve,die_area_um2,46402.2
c2c_gateway_reserve,excepted_endpoints,5298
c2c_gateway_reserve,exceptions,14
c2c_gateway_reserve,hold_slack_ns,0.004421
c2c_gateway_reserve,max_delays_ns,10.943
c2c_gateway_reserve,multicycles,11
c2c_gateway_reserve,period_ns,0.943
c2c_gateway_reserve,power_mw,119.867
c2c_gateway_reserve,setup_slack_ns,0.015451
c2c_gateway_reserve,synth_cells,89094
c2c_gateway_reserve,timed_endpoints,128586
c2c_gateway_reserve,wire_length_um,1.31662e+06
