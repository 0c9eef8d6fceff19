name,figure,value
spica_chan,bench_first_beat_latency_cycles,9
spica_chan,bench_plain_mix_share_error,0.001
spica_chan,bench_slice_gbps,57.606
spica_chan,cell_area_um2,3653.28
spica_chan,core_area_um2,9243.49
spica_chan,die_area_um2,9629.8
spica_chan,excepted_endpoints,0
spica_chan,exceptions,1
spica_chan,hold_slack_ns,0.006925
spica_chan,period_ns,1.111
spica_chan,power_mw,30.7227
spica_chan,setup_slack_ns,0.07218
spica_chan,synth_cells,20941
spica_chan,timed_endpoints,19352
spica_chan,wire_length_um,161036
spica_qrs,bench_first_beat_latency_cycles,9
spica_qrs,bench_plain_mix_share_error,0.001
spica_qrs,bench_slice_gbps,57.606
spica_qrs,cell_area_um2,2803.33
spica_qrs,core_area_um2,54891.1
spica_qrs,die_area_um2,54896.7
spica_qrs,excepted_endpoints,1226
spica_qrs,exceptions,9
spica_qrs,hold_slack_ns,0.008941
spica_qrs,max_delays_ns,11.111
spica_qrs,period_ns,1.111
spica_qrs,power_mw,130.722
spica_qrs,setup_slack_ns,0.03068
spica_qrs,synth_cells,12838
spica_qrs,timed_endpoints,15831
spica_qrs,wire_length_um,380008
