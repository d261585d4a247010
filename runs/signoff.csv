name,figure,value
greta_bank,bench_access_mps,76.53
greta_bank,bench_burst_mps,100
greta_bank,bench_capacity_mps,100.03
greta_bank,bench_deq_latency_cycles,7
greta_bank,bench_load_end_ns,130276
greta_bank,bench_load_start_ns,10276
greta_bank,cell_area_um2,432317
greta_bank,core_area_um2,1.91323e+06
greta_bank,die_area_um2,1.9579e+06
greta_bank,excepted_endpoints,0
greta_bank,exceptions,5
greta_bank,hold_slack_ns,0.030135
greta_bank,period_ns,10
greta_bank,power_mw,22.6227
greta_bank,setup_slack_ns,0.805952
greta_bank,synth_cells,15660
greta_bank,timed_endpoints,20463
greta_bank,wire_length_um,1.81644e+06
greta_pb,bench_access_mps,76.53
greta_pb,bench_burst_mps,100
greta_pb,bench_capacity_mps,100.03
greta_pb,bench_deq_latency_cycles,7
greta_pb,bench_load_end_ns,130276
greta_pb,bench_load_start_ns,10276
greta_pb,cell_area_um2,641477
greta_pb,core_area_um2,1.00574e+07
greta_pb,die_area_um2,1.01448e+07
greta_pb,excepted_endpoints,4986
greta_pb,exceptions,11
greta_pb,hold_slack_ns,0.053928
greta_pb,max_delays_ns,10
greta_pb,period_ns,10
greta_pb,power_mw,113.604
greta_pb,setup_slack_ns,0.095438
greta_pb,synth_cells,29037
greta_pb,timed_endpoints,32222
greta_pb,wire_length_um,3.01906e+06
