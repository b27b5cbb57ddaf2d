name,figure,value
wpe,bench_b_to_record_cycles,10
wpe,bench_beats_per_kcycle,4000
wpe,bench_offered_beats_per_kcycle,2948
wpe,bench_short_128_beats_per_kcycle,1074
wpe,bench_short_256_beats_per_kcycle,2007
wpe,bench_short_512_beats_per_kcycle,3029
wpe,cell_area_um2,24458.6
wpe,core_area_um2,71789.4
wpe,die_area_um2,74143.7
wpe,excepted_endpoints,5596
wpe,exceptions,16
wpe,hold_slack_ns,-0.020053
wpe,max_delays_ns,10.943
wpe,period_ns,0.943
wpe,power_mw,200.399
wpe,setup_slack_ns,-0.056293
wpe,synth_cells,133053
wpe,timed_endpoints,135036
wpe,wire_length_um,1.77902e+06
