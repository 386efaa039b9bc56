name,figure,value
hutt_engine,bench_candidate_cycles,279
hutt_engine,cell_area_um2,356012
hutt_engine,core_area_um2,1.19633e+06
hutt_engine,die_area_um2,1.27928e+06
hutt_engine,excepted_endpoints,0
hutt_engine,exceptions,4
hutt_engine,hold_slack_ns,0.087301
hutt_engine,period_ns,7.5
hutt_engine,power_mw,40.784
hutt_engine,setup_slack_ns,0.302697
hutt_engine,synth_cells,19779
hutt_engine,timed_endpoints,9887
hutt_engine,wire_length_um,1.05681e+06
