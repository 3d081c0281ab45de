name,figure,value
wigton_tq,bench_backlog_cycles_per_block,18
wigton_tq,bench_contexts,2
wigton_tq,bench_cycles_per_block,18
wigton_tq,bench_latency_cycles,73
wigton_tq,cell_area_um2,1.06989e+06
wigton_tq,core_area_um2,2.81584e+06
wigton_tq,die_area_um2,2.89411e+06
wigton_tq,die_aspect,1.50019
wigton_tq,excepted_endpoints,546
wigton_tq,exceptions,10
wigton_tq,hold_slack_ns,0.072884
wigton_tq,latency_over_budget,-3
wigton_tq,max_delays_ns,6
wigton_tq,period_ns,6.734
wigton_tq,power_mw,57.8273
wigton_tq,setup_slack_ns,0.864754
wigton_tq,synth_cells,46493
wigton_tq,timed_endpoints,43145
wigton_tq,wire_length_um,4.42416e+06
wigton_tq_178,bench_backlog_cycles_per_block,18
wigton_tq_178,bench_contexts,2
wigton_tq_178,bench_cycles_per_block,18
wigton_tq_178,bench_latency_cycles,73
wigton_tq_178,cell_area_um2,1.06989e+06
wigton_tq_178,core_area_um2,2.81584e+06
wigton_tq_178,die_area_um2,2.89411e+06
wigton_tq_178,die_aspect,1.50019
wigton_tq_178,excepted_endpoints,546
wigton_tq_178,exceptions,10
wigton_tq_178,hold_slack_ns,0.072884
wigton_tq_178,latency_over_budget,-3
wigton_tq_178,max_delays_ns,5
wigton_tq_178,period_ns,5.612
wigton_tq_178,power_mw,68.4498
wigton_tq_178,setup_slack_ns,0.145779
wigton_tq_178,synth_cells,46493
wigton_tq_178,timed_endpoints,43145
wigton_tq_178,wire_length_um,4.42416e+06
wigton_tq_wide,bench_backlog_cycles_per_block,18
wigton_tq_wide,bench_contexts,2
wigton_tq_wide,bench_cycles_per_block,18
wigton_tq_wide,bench_latency_cycles,73
wigton_tq_wide,cell_area_um2,1.06677e+06
wigton_tq_wide,core_area_um2,2.84861e+06
wigton_tq_wide,die_area_um2,2.92844e+06
wigton_tq_wide,die_aspect,2.0001
wigton_tq_wide,excepted_endpoints,546
wigton_tq_wide,exceptions,10
wigton_tq_wide,hold_slack_ns,0.039593
wigton_tq_wide,latency_over_budget,-3
wigton_tq_wide,max_delays_ns,6
wigton_tq_wide,period_ns,6.734
wigton_tq_wide,power_mw,58.3519
wigton_tq_wide,setup_slack_ns,0.414304
wigton_tq_wide,synth_cells,46493
wigton_tq_wide,timed_endpoints,43145
wigton_tq_wide,wire_length_um,4.25148e+06
