name,figure,value
rsp_bank,bench_ack_latency_cycles,8
rsp_bank,bench_ack_mpps,1200
rsp_bank,bench_cycles,44025
rsp_bank,bench_rx_mpps,1200
rsp_bank,cell_area_um2,1502.09
rsp_bank,core_area_um2,4504.37
rsp_bank,die_area_um2,4651.17
rsp_bank,excepted_endpoints,0
rsp_bank,exceptions,4
rsp_bank,hold_slack_ns,0.00603
rsp_bank,period_ns,0.8333
rsp_bank,power_mw,12.4982
rsp_bank,setup_slack_ns,0.022658
rsp_bank,synth_cells,7472
rsp_bank,timed_endpoints,11196
rsp_bank,wire_length_um,61966.5
rsp_bank_eco,bench_ack_latency_cycles,8
rsp_bank_eco,bench_ack_mpps,1200
rsp_bank_eco,bench_cycles,44025
rsp_bank_eco,bench_rx_mpps,1200
rsp_bank_eco,cell_area_um2,1502.09
rsp_bank_eco,core_area_um2,4504.37
rsp_bank_eco,die_area_um2,4651.17
rsp_bank_eco,eco_cells,0
rsp_bank_eco,excepted_endpoints,0
rsp_bank_eco,exceptions,4
rsp_bank_eco,hold_slack_ns,0.006048
rsp_bank_eco,period_ns,0.8333
rsp_bank_eco,power_mw,12.5067
rsp_bank_eco,setup_slack_ns,0.020177
rsp_bank_eco,synth_cells,7497
rsp_bank_eco,timed_endpoints,11204
rsp_bank_eco,wire_length_um,62749
rsp_cseq,bench_ack_latency_cycles,8
rsp_cseq,bench_ack_mpps,1200
rsp_cseq,bench_cycles,44025
rsp_cseq,bench_rx_mpps,1200
rsp_cseq,cell_area_um2,1317.17
rsp_cseq,core_area_um2,7147.12
rsp_cseq,die_area_um2,7331.7
rsp_cseq,excepted_endpoints,0
rsp_cseq,exceptions,4
rsp_cseq,hold_slack_ns,0.002505
rsp_cseq,period_ns,0.8333
rsp_cseq,power_mw,8.16005
rsp_cseq,setup_slack_ns,0.042659
rsp_cseq,synth_cells,7123
rsp_cseq,timed_endpoints,8002
rsp_cseq,wire_length_um,68844.9
rsp_top,bench_ack_latency_cycles,8
rsp_top,bench_ack_mpps,1200
rsp_top,bench_cycles,44025
rsp_top,bench_rx_mpps,1200
rsp_top,cell_area_um2,2554.96
rsp_top,core_area_um2,51473.3
rsp_top,die_area_um2,51982
rsp_top,excepted_endpoints,794
rsp_top,exceptions,16
rsp_top,hold_slack_ns,0.003881
rsp_top,max_delays_ns,5.8333
rsp_top,period_ns,0.8333
rsp_top,power_mw,64.347
rsp_top,setup_slack_ns,0.03846
rsp_top,synth_cells,10951
rsp_top,timed_endpoints,16254
rsp_top,wire_length_um,208697
rsp_top_eco,bench_ack_latency_cycles,8
rsp_top_eco,bench_ack_mpps,1200
rsp_top_eco,bench_cycles,44025
rsp_top_eco,bench_rx_mpps,1200
rsp_top_eco,cell_area_um2,2554.96
rsp_top_eco,core_area_um2,51473.3
rsp_top_eco,die_area_um2,51982
rsp_top_eco,excepted_endpoints,794
rsp_top_eco,exceptions,16
rsp_top_eco,hold_slack_ns,0.003881
rsp_top_eco,max_delays_ns,5.8333
rsp_top_eco,period_ns,0.8333
rsp_top_eco,power_mw,64.3811
rsp_top_eco,setup_slack_ns,0.03846
rsp_top_eco,synth_cells,10951
rsp_top_eco,timed_endpoints,16254
rsp_top_eco,wire_length_um,208697
