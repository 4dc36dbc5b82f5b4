name,figure,value
clownfish_gs,bench_credit_rate,1
clownfish_gs,bench_header_rate,1
clownfish_gs,bench_nack_latency,10
clownfish_gs,cell_area_um2,2556.05
clownfish_gs,core_area_um2,53954.9
clownfish_gs,die_area_um2,53954.9
clownfish_gs,excepted_endpoints,428
clownfish_gs,exceptions,17
clownfish_gs,hold_slack_ns,0.004216
clownfish_gs,max_delays_ns,1.12
clownfish_gs,period_ns,1.12
clownfish_gs,power_mw,109.847
clownfish_gs,setup_slack_ns,0.062453
clownfish_gs,synth_cells,14231
clownfish_gs,timed_endpoints,14872
clownfish_gs,wire_length_um,156817
clownfish_gs-1_4,bench_credit_rate,1
clownfish_gs-1_4,bench_header_rate,1
clownfish_gs-1_4,bench_nack_latency,10
clownfish_gs-1_4,cell_area_um2,2543.36
clownfish_gs-1_4,core_area_um2,53954.9
clownfish_gs-1_4,die_area_um2,53954.9
clownfish_gs-1_4,excepted_endpoints,432
clownfish_gs-1_4,exceptions,17
clownfish_gs-1_4,hold_slack_ns,0.002859
clownfish_gs-1_4,max_delays_ns,1.12
clownfish_gs-1_4,period_ns,1.12
clownfish_gs-1_4,power_mw,109.833
clownfish_gs-1_4,setup_slack_ns,0.017398
clownfish_gs-1_4,synth_cells,14510
clownfish_gs-1_4,timed_endpoints,14874
clownfish_gs-1_4,wire_length_um,157353
message_slice,bench_credit_rate,1
message_slice,bench_header_rate,1
message_slice,bench_nack_latency,10
message_slice,cell_area_um2,5397.09
message_slice,core_area_um2,11141.5
message_slice,die_area_um2,11197.4
message_slice,excepted_endpoints,180
message_slice,exceptions,13
message_slice,hold_slack_ns,0.009724
message_slice,max_delays_ns,1.12
message_slice,period_ns,1.12
message_slice,power_mw,26.9728
message_slice,setup_slack_ns,0.024083
message_slice,synth_cells,39842
message_slice,timed_endpoints,20034
message_slice,wire_length_um,269608
message_slice-1_4,bench_credit_rate,1
message_slice-1_4,bench_header_rate,1
message_slice-1_4,bench_nack_latency,10
message_slice-1_4,cell_area_um2,5461.89
message_slice-1_4,core_area_um2,11141.5
message_slice-1_4,die_area_um2,11197.4
message_slice-1_4,excepted_endpoints,200
message_slice-1_4,exceptions,13
message_slice-1_4,hold_slack_ns,0.009789
message_slice-1_4,max_delays_ns,1.12
message_slice-1_4,period_ns,1.12
message_slice-1_4,power_mw,26.9757
message_slice-1_4,setup_slack_ns,0.0219
message_slice-1_4,synth_cells,40521
message_slice-1_4,timed_endpoints,20044
message_slice-1_4,wire_length_um,279100
