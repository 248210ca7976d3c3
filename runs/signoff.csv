name,figure,value
evb_slice,bench_cycles,17817
evb_slice,bench_event_rate_khz,1199.2
evb_slice,bench_first_word_latency_cycles,46
evb_slice,cell_area_um2,458345
evb_slice,core_area_um2,1.06298e+06
evb_slice,die_area_um2,1.08075e+06
evb_slice,excepted_endpoints,0
evb_slice,exceptions,2
evb_slice,hold_slack_ns,0.062083
evb_slice,period_ns,8.333
evb_slice,power_mw,12.3584
evb_slice,setup_slack_ns,1.216
evb_slice,synth_cells,17446
evb_slice,timed_endpoints,26048
evb_slice,wire_length_um,1.08702e+06
imola_evb,bench_cycles,17817
imola_evb,bench_event_rate_khz,1199.2
imola_evb,bench_first_word_latency_cycles,46
imola_evb,cell_area_um2,535631
imola_evb,core_area_um2,5.83315e+06
imola_evb,die_area_um2,5.87833e+06
imola_evb,excepted_endpoints,392
imola_evb,exceptions,16
imola_evb,hold_slack_ns,0.096744
imola_evb,max_delays_ns,8.333
imola_evb,period_ns,8.333
imola_evb,power_mw,68.0736
imola_evb,setup_slack_ns,1.42076
imola_evb,synth_cells,15722
imola_evb,timed_endpoints,25311
imola_evb,wire_length_um,1.76906e+06
imola_evb-eco,bench_cycles,17817
imola_evb-eco,bench_event_rate_khz,1199.2
imola_evb-eco,bench_first_word_latency_cycles,46
imola_evb-eco,bench_stall_triggers_kept,9
imola_evb-eco,cell_area_um2,569751
imola_evb-eco,core_area_um2,5.83315e+06
imola_evb-eco,die_area_um2,5.87833e+06
imola_evb-eco,excepted_endpoints,392
imola_evb-eco,exceptions,16
imola_evb-eco,hold_slack_ns,0.095791
imola_evb-eco,max_delays_ns,8.333
imola_evb-eco,period_ns,8.333
imola_evb-eco,power_mw,68.4353
imola_evb-eco,setup_slack_ns,0.915696
imola_evb-eco,synth_cells,16718
imola_evb-eco,timed_endpoints,26830
imola_evb-eco,wire_length_um,2.01861e+06
