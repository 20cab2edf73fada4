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
c2c_gateway,cell_area_um2,19514.9
c2c_gateway,core_area_um2,44503.8
c2c_gateway,die_area_um2,46402.2
c2c_gateway,excepted_endpoints,5290
c2c_gateway,exceptions,14
c2c_gateway,hold_slack_ns,0.002153
c2c_gateway,max_delays_ns,10.943
c2c_gateway,multicycles,11
c2c_gateway,period_ns,0.943
c2c_gateway,power_mw,119.512
c2c_gateway,setup_slack_ns,0.002335
c2c_gateway,synth_cells,88686
c2c_gateway,timed_endpoints,128570
c2c_gateway,wire_length_um,1.29308e+06
