name,figure,value
ixf_tile,bench_alu_latency_cycles,4
ixf_tile,bench_context_load_cycles,20
ixf_tile,bench_cycles,3004
ixf_tile,bench_issue_rate,1
ixf_tile,cell_area_um2,238635
ixf_tile,core_area_um2,310528
ixf_tile,die_area_um2,321784
ixf_tile,excepted_endpoints,0
ixf_tile,exceptions,3
ixf_tile,hold_slack_ns,0.015574
ixf_tile,period_ns,8.978
ixf_tile,power_mw,22.1046
ixf_tile,setup_slack_ns,0.175051
ixf_tile,synth_cells,19218
ixf_tile,timed_endpoints,15758
ixf_tile,wire_length_um,1.06787e+06
ixf_top,bench_alu_latency_cycles,4
ixf_top,bench_context_load_cycles,20
ixf_top,bench_cycles,3004
ixf_top,bench_issue_rate,1
ixf_top,cell_area_um2,318882
ixf_top,core_area_um2,3.93226e+06
ixf_top,die_area_um2,4.998e+06
ixf_top,excepted_endpoints,204
ixf_top,exceptions,11
ixf_top,hold_slack_ns,0.075349
ixf_top,max_delays_ns,66.934
ixf_top,period_ns,8.978
ixf_top,power_mw,221.319
ixf_top,setup_slack_ns,0.381874
ixf_top,synth_cells,16622
ixf_top,timed_endpoints,22361
ixf_top,wire_length_um,4.27268e+06
