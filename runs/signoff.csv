name,figure,value
mstx,bench_block_cycles,10
mstx,bench_express_latency,32
mstx,bench_mbps,1673.5
mstx,bench_steady_end_ns,139635
mstx,bench_steady_start_ns,67260
mstx,cell_area_um2,2.0181e+06
mstx,core_area_um2,4.08436e+06
mstx,die_area_um2,4.20945e+06
mstx,excepted_endpoints,838
mstx,exceptions,14
mstx,hold_slack_ns,0.020842
mstx,max_delays_ns,47.5
mstx,period_ns,7.5
mstx,power_mw,86.1545
mstx,setup_slack_ns,0.01765
mstx,synth_cells,59949
mstx,timed_endpoints,95273
mstx,wire_length_um,7.80645e+06
mstx_r3,bench_block_cycles,10
mstx_r3,bench_express_latency,29
mstx_r3,bench_mbps,1691
mstx_r3,bench_steady_end_ns,138825
mstx_r3,bench_steady_start_ns,67200
mstx_r3,cell_area_um2,1.85487e+06
mstx_r3,core_area_um2,4.08436e+06
mstx_r3,die_area_um2,4.20945e+06
mstx_r3,excepted_endpoints,838
mstx_r3,exceptions,14
mstx_r3,hold_slack_ns,-0.243336
mstx_r3,max_delays_ns,47.5
mstx_r3,period_ns,7.5
mstx_r3,power_mw,79.6021
mstx_r3,setup_slack_ns,-2.56101
mstx_r3,synth_cells,66703
mstx_r3,timed_endpoints,92499
mstx_r3,wire_length_um,7.50308e+06
mstx_revb,bench_block_cycles,10
mstx_revb,bench_express_latency,1036
mstx_revb,bench_express_latency_allowed,29
mstx_revb,bench_mbps,1673.5
mstx_revb,bench_steady_end_ns,139635
mstx_revb,bench_steady_start_ns,67260
mstx_revb,cell_area_um2,2.01962e+06
mstx_revb,core_area_um2,4.08436e+06
mstx_revb,die_area_um2,4.20945e+06
mstx_revb,eco_cells,76
mstx_revb,excepted_endpoints,838
mstx_revb,exceptions,14
mstx_revb,hold_slack_ns,0.020856
mstx_revb,max_delays_ns,47.5
mstx_revb,period_ns,7.5
mstx_revb,power_mw,86.2826
mstx_revb,setup_slack_ns,0.012934
mstx_revb,synth_cells,60091
mstx_revb,timed_endpoints,95363
mstx_revb,wire_length_um,7.82872e+06
