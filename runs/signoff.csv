name,figure,value
edrx,bench_sample_msps,499.22
edrx,bench_search_cycles,179
edrx,bench_sfd_latency_max,6
edrx,bench_sfd_latency_min,6
edrx,cell_area_um2,1.6645e+06
edrx,cell_power_mw,36.1237
edrx,core_area_um2,5.91489e+06
edrx,die_area_um2,6.02122e+06
edrx,excepted_endpoints,1312
edrx,exceptions,16
edrx,hold_slack_ns,0.079314
edrx,max_delays_ns,9.615
edrx,period_ns,9.615
edrx,power_mw,101.536
edrx,setup_slack_ns,0.344501
edrx,sfd_latency_spread,0
edrx,synth_cells,97778
edrx,timed_endpoints,154760
edrx,wire_length_um,5.78886e+06
edrx_1_3_1,bench_sample_msps,499.22
edrx_1_3_1,bench_search_cycles,179
edrx_1_3_1,bench_sfd_latency_max,6
edrx_1_3_1,bench_sfd_latency_min,6
edrx_1_3_1,cell_area_um2,1.53851e+06
edrx_1_3_1,cell_power_mw,35.3063
edrx_1_3_1,core_area_um2,5.91489e+06
edrx_1_3_1,die_area_um2,6.02122e+06
edrx_1_3_1,excepted_endpoints,1308
edrx_1_3_1,exceptions,16
edrx_1_3_1,hold_slack_ns,0.100395
edrx_1_3_1,max_delays_ns,9.615
edrx_1_3_1,period_ns,9.615
edrx_1_3_1,power_mw,100.717
edrx_1_3_1,setup_slack_ns,0.308956
edrx_1_3_1,sfd_latency_spread,0
edrx_1_3_1,synth_cells,85377
edrx_1_3_1,timed_endpoints,150449
edrx_1_3_1,wire_length_um,5.47002e+06
