name,figure,value
ixf_tile,bench_alu_latency_cycles,4
ixf_tile,bench_context_load_cycles,20
ixf_tile,bench_cycles,3004
ixf_tile,bench_issue_rate,1
ixf_tile,cell_area_um2,239307
ixf_tile,core_area_um2,310528
ixf_tile,die_area_um2,321784
ixf_tile,excepted_endpoints,0
ixf_tile,exceptions,3
ixf_tile,hold_slack_ns,0.015999
ixf_tile,period_ns,8.978
ixf_tile,power_mw,21.9677
ixf_tile,setup_slack_ns,0.12626
ixf_tile,synth_cells,19218
ixf_tile,timed_endpoints,15758
ixf_tile,wire_length_um,1.08315e+06
