name,figure,value
rsp_bank,bench_ack_latency_cycles,8
rsp_bank,bench_ack_mpps,1200
rsp_bank,bench_cycles,44899
rsp_bank,bench_rx_mpps,1200
rsp_bank,cell_area_um2,1714.97
rsp_bank,core_area_um2,4783.41
rsp_bank,die_area_um2,4934.28
rsp_bank,excepted_endpoints,0
rsp_bank,exceptions,4
rsp_bank,hold_slack_ns,0.015624
rsp_bank,period_ns,0.8333
rsp_bank,power_mw,46.3756
rsp_bank,setup_slack_ns,0.02454
rsp_bank,synth_cells,8478
rsp_bank,timed_endpoints,11094
rsp_bank,wire_length_um,66295.4
rsp_bank_eco,bench_ack_latency_cycles,8
rsp_bank_eco,bench_ack_mpps,1200
rsp_bank_eco,bench_cycles,44899
rsp_bank_eco,bench_rx_mpps,1200
rsp_bank_eco,cell_area_um2,1719.83
rsp_bank_eco,core_area_um2,4783.41
rsp_bank_eco,die_area_um2,4934.28
rsp_bank_eco,eco_cells,51
rsp_bank_eco,excepted_endpoints,0
rsp_bank_eco,exceptions,4
rsp_bank_eco,hold_slack_ns,0.015634
rsp_bank_eco,period_ns,0.8333
rsp_bank_eco,power_mw,46.385
rsp_bank_eco,setup_slack_ns,0.019576
rsp_bank_eco,synth_cells,8499
rsp_bank_eco,timed_endpoints,11098
rsp_bank_eco,wire_length_um,66756.7
rsp_cseq,bench_ack_latency_cycles,8
rsp_cseq,bench_ack_mpps,1200
rsp_cseq,bench_cycles,44899
rsp_cseq,bench_rx_mpps,1200
rsp_cseq,cell_area_um2,1377.24
rsp_cseq,core_area_um2,7272.5
rsp_cseq,die_area_um2,7458.54
rsp_cseq,excepted_endpoints,0
rsp_cseq,exceptions,4
rsp_cseq,hold_slack_ns,0.015519
rsp_cseq,period_ns,0.8333
rsp_cseq,power_mw,24.4794
rsp_cseq,setup_slack_ns,0.037566
rsp_cseq,synth_cells,7546
rsp_cseq,timed_endpoints,7912
rsp_cseq,wire_length_um,72349.2
rsp_top,bench_ack_latency_cycles,8
rsp_top,bench_ack_mpps,1200
rsp_top,bench_cycles,44899
rsp_top,bench_rx_mpps,1200
rsp_top,cell_area_um2,2647.25
rsp_top,core_area_um2,54538.6
rsp_top,die_area_um2,55062.2
rsp_top,excepted_endpoints,798
rsp_top,exceptions,16
rsp_top,hold_slack_ns,0.012102
rsp_top,max_delays_ns,5.8333
rsp_top,period_ns,0.8333
rsp_top,power_mw,220.924
rsp_top,setup_slack_ns,0.04818
rsp_top,synth_cells,13060
rsp_top,timed_endpoints,16191
rsp_top,wire_length_um,207966
rsp_top_eco,bench_ack_latency_cycles,8
rsp_top_eco,bench_ack_mpps,1200
rsp_top_eco,bench_cycles,44899
rsp_top_eco,bench_rx_mpps,1200
rsp_top_eco,cell_area_um2,2647.25
rsp_top_eco,core_area_um2,54538.6
rsp_top_eco,die_area_um2,55062.2
rsp_top_eco,excepted_endpoints,798
rsp_top_eco,exceptions,16
rsp_top_eco,hold_slack_ns,0.012102
rsp_top_eco,max_delays_ns,5.8333
rsp_top_eco,period_ns,0.8333
rsp_top_eco,power_mw,220.962
rsp_top_eco,setup_slack_ns,0.04818
rsp_top_eco,synth_cells,13060
rsp_top_eco,timed_endpoints,16191
rsp_top_eco,wire_length_um,207966
