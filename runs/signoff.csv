name,figure,value
evb_slice,bench_cycles,17817
evb_slice,bench_event_rate_khz,1199.2
evb_slice,bench_first_word_latency_cycles,46
evb_slice,bench_stall_triggers_kept,9
evb_slice,cell_area_um2,441725
evb_slice,core_area_um2,1.02015e+06
evb_slice,die_area_um2,1.03752e+06
evb_slice,excepted_endpoints,0
evb_slice,exceptions,2
evb_slice,hold_slack_ns,0.062796
evb_slice,period_ns,8.333
evb_slice,power_mw,6.62235
evb_slice,setup_slack_ns,1.02949
evb_slice,synth_cells,17871
evb_slice,timed_endpoints,25264
evb_slice,wire_length_um,1.0732e+06
imola_evb,bench_cycles,17817
imola_evb,bench_event_rate_khz,1199.2
imola_evb,bench_first_word_latency_cycles,46
imola_evb,bench_stall_triggers_kept,9
imola_evb,cell_area_um2,579387
imola_evb,core_area_um2,5.65832e+06
imola_evb,die_area_um2,5.70309e+06
imola_evb,excepted_endpoints,392
imola_evb,exceptions,16
imola_evb,hold_slack_ns,0.062809
imola_evb,max_delays_ns,8.333
imola_evb,period_ns,8.333
imola_evb,power_mw,39.8329
imola_evb,setup_slack_ns,1.1348
imola_evb,synth_cells,17890
imola_evb,timed_endpoints,25764
imola_evb,wire_length_um,1.97643e+06
