name,figure,value
chn_part,bench_align_latency_cycles,751
chn_part,bench_channel_samples_per_kcycle,2000
chn_part,bench_deskew_latency_cycles,752
chn_part,bench_release_to_output_cycles,687
chn_part,bench_steady_from_ns,11801
chn_part,bench_steady_to_ns,14760
chn_part,cell_area_um2,5123.83
chn_part,core_area_um2,11203.9
chn_part,die_area_um2,11703.5
chn_part,excepted_endpoints,738
chn_part,exceptions,14
chn_part,hold_slack_ns,0.007471
chn_part,max_delays_ns,0.8
chn_part,period_ns,0.88889
chn_part,power_mw,20.8657
chn_part,setup_slack_ns,0.033174
chn_part,synth_cells,32226
chn_part,timed_endpoints,21328
chn_part,wire_length_um,149102
chn_part-meco,bench_align_latency_cycles,751
chn_part-meco,bench_channel_samples_per_kcycle,2000
chn_part-meco,bench_deskew_latency_cycles,752
chn_part-meco,bench_release_to_output_cycles,687
chn_part-meco,bench_steady_from_ns,11801
chn_part-meco,bench_steady_to_ns,14760
chn_part-meco,cell_area_um2,5123.83
chn_part-meco,core_area_um2,11203.9
chn_part-meco,die_area_um2,11703.5
chn_part-meco,excepted_endpoints,738
chn_part-meco,exceptions,14
chn_part-meco,hold_slack_ns,0.007471
chn_part-meco,max_delays_ns,0.8
chn_part-meco,period_ns,0.88889
chn_part-meco,power_mw,20.8657
chn_part-meco,setup_slack_ns,0.033174
chn_part-meco,synth_cells,31807
chn_part-meco,timed_endpoints,21328
chn_part-meco,wire_length_um,149104
degu_chn,bench_align_latency_cycles,751
degu_chn,bench_channel_samples_per_kcycle,2000
degu_chn,bench_deskew_latency_cycles,752
degu_chn,bench_idle_from_ns,1036
degu_chn,bench_idle_to_ns,3703
degu_chn,bench_release_to_output_cycles,687
degu_chn,bench_steady_from_ns,11801
degu_chn,bench_steady_to_ns,14760
degu_chn,cell_area_um2,1157.61
degu_chn,core_area_um2,72216.1
degu_chn,die_area_um2,73442.2
degu_chn,excepted_endpoints,1102
degu_chn,exceptions,16
degu_chn,hold_slack_ns,0.007938
degu_chn,max_delays_ns,0.8
degu_chn,period_ns,0.88889
degu_chn,power_mw,90.7174
degu_chn,setup_slack_ns,0.059885
degu_chn,synth_cells,6125
degu_chn,timed_endpoints,9131
degu_chn,wire_length_um,146360
degu_chn-eco,bench_align_latency_cycles,751
degu_chn-eco,bench_channel_samples_per_kcycle,2000
degu_chn-eco,bench_deskew_latency_cycles,752
degu_chn-eco,bench_idle_from_ns,1036
degu_chn-eco,bench_idle_to_ns,3703
degu_chn-eco,bench_release_to_output_cycles,687
degu_chn-eco,bench_steady_from_ns,11801
degu_chn-eco,bench_steady_to_ns,14760
degu_chn-eco,cell_area_um2,1284.5
degu_chn-eco,core_area_um2,72216.1
degu_chn-eco,die_area_um2,73442.2
degu_chn-eco,excepted_endpoints,1102
degu_chn-eco,exceptions,16
degu_chn-eco,hold_slack_ns,0.002769
degu_chn-eco,max_delays_ns,0.8
degu_chn-eco,period_ns,0.88889
degu_chn-eco,power_mw,91.9507
degu_chn-eco,setup_slack_ns,0.061915
degu_chn-eco,synth_cells,6125
degu_chn-eco,timed_endpoints,9103
degu_chn-eco,wire_length_um,166887
degu_chn-meco,bench_align_latency_cycles,751
degu_chn-meco,bench_channel_samples_per_kcycle,2000
degu_chn-meco,bench_deskew_latency_cycles,752
degu_chn-meco,bench_idle_from_ns,1036
degu_chn-meco,bench_idle_to_ns,3703
degu_chn-meco,bench_release_to_output_cycles,687
degu_chn-meco,bench_steady_from_ns,11801
degu_chn-meco,bench_steady_to_ns,14760
degu_chn-meco,cell_area_um2,1157.61
degu_chn-meco,core_area_um2,72216.1
degu_chn-meco,die_area_um2,73442.2
degu_chn-meco,excepted_endpoints,1102
degu_chn-meco,exceptions,16
degu_chn-meco,hold_slack_ns,0.007932
degu_chn-meco,max_delays_ns,0.8
degu_chn-meco,period_ns,0.88889
degu_chn-meco,power_mw,90.7197
degu_chn-meco,setup_slack_ns,0.059873
degu_chn-meco,synth_cells,6123
degu_chn-meco,timed_endpoints,9135
degu_chn-meco,wire_length_um,147245
