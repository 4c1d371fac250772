name,figure,value
lst_bank,bench_lines_per_kcycle,2000
lst_bank,bench_lone_port_lines_per_kcycle,611
lst_bank,bench_nostall_other_ports_lines_per_kcycle,374
lst_bank,bench_random_lines_per_kcycle,1946
lst_bank,bench_req_to_m2s_cycles,12
lst_bank,bench_stall_other_lines_per_kcycle,1242
lst_bank,bench_stall_other_ports_lines_per_kcycle,499
lst_bank,bench_stride_lines_per_kcycle,2001
lst_bank,cell_area_um2,3411.11
lst_bank,core_area_um2,12610.7
lst_bank,die_area_um2,13134.6
lst_bank,excepted_endpoints,0
lst_bank,exceptions,1
lst_bank,hold_slack_ns,0.009511
lst_bank,period_ns,1
lst_bank,power_mw,75.2388
lst_bank,setup_slack_ns,0.075608
lst_bank,synth_cells,17825
lst_bank,timed_endpoints,30115
lst_bank,wire_length_um,165745
lst_bank_b0,bench_lines_per_kcycle,2000
lst_bank_b0,bench_lone_port_lines_per_kcycle,611
lst_bank_b0,bench_nostall_other_ports_lines_per_kcycle,374
lst_bank_b0,bench_random_lines_per_kcycle,1946
lst_bank_b0,bench_req_to_m2s_cycles,12
lst_bank_b0,bench_stall_other_lines_per_kcycle,1242
lst_bank_b0,bench_stall_other_ports_lines_per_kcycle,499
lst_bank_b0,bench_stride_lines_per_kcycle,2001
lst_bank_b0,cell_area_um2,3411.11
lst_bank_b0,core_area_um2,12610.7
lst_bank_b0,die_area_um2,13134.6
lst_bank_b0,excepted_endpoints,0
lst_bank_b0,exceptions,1
lst_bank_b0,hold_slack_ns,0.01032
lst_bank_b0,period_ns,1
lst_bank_b0,power_mw,75.2448
lst_bank_b0,setup_slack_ns,0.07559
lst_bank_b0,synth_cells,17645
lst_bank_b0,timed_endpoints,30119
lst_bank_b0,wire_length_um,166056
lst_port,bench_lines_per_kcycle,2000
lst_port,bench_lone_port_lines_per_kcycle,611
lst_port,bench_nostall_other_ports_lines_per_kcycle,374
lst_port,bench_random_lines_per_kcycle,1946
lst_port,bench_req_to_m2s_cycles,12
lst_port,bench_stall_other_lines_per_kcycle,1242
lst_port,bench_stall_other_ports_lines_per_kcycle,499
lst_port,bench_stride_lines_per_kcycle,2001
lst_port,cell_area_um2,4655.6
lst_port,core_area_um2,12329.8
lst_port,die_area_um2,12815.4
lst_port,excepted_endpoints,0
lst_port,exceptions,1
lst_port,hold_slack_ns,0.012519
lst_port,period_ns,1
lst_port,power_mw,53.3429
lst_port,setup_slack_ns,0.095276
lst_port,synth_cells,23876
lst_port,timed_endpoints,42946
lst_port,wire_length_um,227894
lst_port_b0,bench_lines_per_kcycle,2000
lst_port_b0,bench_lone_port_lines_per_kcycle,611
lst_port_b0,bench_nostall_other_ports_lines_per_kcycle,374
lst_port_b0,bench_random_lines_per_kcycle,1946
lst_port_b0,bench_req_to_m2s_cycles,12
lst_port_b0,bench_stall_other_lines_per_kcycle,1242
lst_port_b0,bench_stall_other_ports_lines_per_kcycle,499
lst_port_b0,bench_stride_lines_per_kcycle,2001
lst_port_b0,cell_area_um2,4655.6
lst_port_b0,core_area_um2,12329.8
lst_port_b0,die_area_um2,12815.4
lst_port_b0,excepted_endpoints,0
lst_port_b0,exceptions,1
lst_port_b0,hold_slack_ns,0.012519
lst_port_b0,period_ns,1
lst_port_b0,power_mw,53.3429
lst_port_b0,setup_slack_ns,0.095276
lst_port_b0,synth_cells,23876
lst_port_b0,timed_endpoints,42946
lst_port_b0,wire_length_um,227894
lst_top,bench_lines_per_kcycle,2000
lst_top,bench_lone_port_lines_per_kcycle,611
lst_top,bench_nostall_other_ports_lines_per_kcycle,374
lst_top,bench_random_lines_per_kcycle,1946
lst_top,bench_req_to_m2s_cycles,12
lst_top,bench_stall_other_lines_per_kcycle,1242
lst_top,bench_stall_other_ports_lines_per_kcycle,499
lst_top,bench_stride_lines_per_kcycle,2001
lst_top,cell_area_um2,8108.93
lst_top,core_area_um2,92312.3
lst_top,die_area_um2,95255.6
lst_top,excepted_endpoints,148
lst_top,exceptions,13
lst_top,hold_slack_ns,0.004951
lst_top,max_delays_ns,1
lst_top,period_ns,1
lst_top,power_mw,371.002
lst_top,setup_slack_ns,0.015458
lst_top,synth_cells,34640
lst_top,timed_endpoints,64291
lst_top,wire_length_um,655608
lst_top_b0,bench_lines_per_kcycle,2000
lst_top_b0,bench_lone_port_lines_per_kcycle,611
lst_top_b0,bench_nostall_other_ports_lines_per_kcycle,374
lst_top_b0,bench_random_lines_per_kcycle,1946
lst_top_b0,bench_req_to_m2s_cycles,12
lst_top_b0,bench_stall_other_lines_per_kcycle,1242
lst_top_b0,bench_stall_other_ports_lines_per_kcycle,499
lst_top_b0,bench_stride_lines_per_kcycle,2001
lst_top_b0,cell_area_um2,8108.93
lst_top_b0,core_area_um2,92312.3
lst_top_b0,die_area_um2,95255.6
lst_top_b0,excepted_endpoints,152
lst_top_b0,exceptions,13
lst_top_b0,hold_slack_ns,0.004402
lst_top_b0,max_delays_ns,1
lst_top_b0,period_ns,1
lst_top_b0,power_mw,371.028
lst_top_b0,setup_slack_ns,0.015422
lst_top_b0,synth_cells,34690
lst_top_b0,timed_endpoints,64297
lst_top_b0,wire_length_um,656573
