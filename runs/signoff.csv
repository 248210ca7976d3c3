name,figure,value
evb_slice,bench_cycles,17817
evb_slice,bench_event_rate_khz,1199
evb_slice,bench_first_word_latency_cycles,44
evb_slice,cell_area_um2,486156
evb_slice,core_area_um2,1.09802e+06
evb_slice,die_area_um2,1.11612e+06
evb_slice,excepted_endpoints,0
evb_slice,exceptions,2
evb_slice,hold_slack_ns,0.032045
evb_slice,period_ns,8.333
evb_slice,power_mw,12.7065
evb_slice,setup_slack_ns,1.39188
evb_slice,synth_cells,16931
evb_slice,timed_endpoints,28640
evb_slice,wire_length_um,1.09793e+06
imola_evb,bench_cycles,17817
imola_evb,bench_event_rate_khz,1199
imola_evb,bench_first_word_latency_cycles,44
imola_evb,cell_area_um2,536328
imola_evb,core_area_um2,5.9762e+06
imola_evb,die_area_um2,6.0217e+06
imola_evb,excepted_endpoints,380
imola_evb,exceptions,16
imola_evb,hold_slack_ns,0.024804
imola_evb,max_delays_ns,8.333
imola_evb,period_ns,8.333
imola_evb,power_mw,68.5053
imola_evb,setup_slack_ns,1.30185
imola_evb,synth_cells,15724
imola_evb,timed_endpoints,25091
imola_evb,wire_length_um,1.76657e+06
