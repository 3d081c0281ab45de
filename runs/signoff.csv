name,figure,value
wigton_tq,bench_contexts,2
wigton_tq,bench_cycles_per_block,18
wigton_tq,bench_latency_cycles,73
wigton_tq,cell_area_um2,1.08169e+06
wigton_tq,core_area_um2,2.81584e+06
wigton_tq,die_area_um2,2.89411e+06
wigton_tq,die_aspect,1.50019
wigton_tq,excepted_endpoints,502
wigton_tq,exceptions,10
wigton_tq,hold_slack_ns,0.038633
wigton_tq,latency_over_budget,-3
wigton_tq,max_delays_ns,6
wigton_tq,period_ns,6.734
wigton_tq,power_mw,58.1552
wigton_tq,setup_slack_ns,0.496618
wigton_tq,synth_cells,48138
wigton_tq,timed_endpoints,43083
wigton_tq,wire_length_um,4.3537e+06
wigton_tq_metal,bench_contexts,2
wigton_tq_metal,bench_cycles_per_block,18
wigton_tq_metal,bench_latency_cycles,73
wigton_tq_metal,cell_area_um2,1.08169e+06
wigton_tq_metal,core_area_um2,2.81584e+06
wigton_tq_metal,die_area_um2,2.89411e+06
wigton_tq_metal,die_aspect,1.50019
wigton_tq_metal,excepted_endpoints,574
wigton_tq_metal,exceptions,10
wigton_tq_metal,hold_slack_ns,0.038613
wigton_tq_metal,latency_over_budget,-3
wigton_tq_metal,max_delays_ns,6
wigton_tq_metal,period_ns,6.734
wigton_tq_metal,power_mw,58.1992
wigton_tq_metal,setup_slack_ns,0.496335
wigton_tq_metal,synth_cells,48048
wigton_tq_metal,timed_endpoints,43159
wigton_tq_metal,wire_length_um,4.37214e+06
