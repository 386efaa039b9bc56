name,figure,value
hutt_engine,bench_candidate_cycles,279
hutt_engine,cell_area_um2,366249
hutt_engine,core_area_um2,1.29325e+06
hutt_engine,die_area_um2,1.37917e+06
hutt_engine,excepted_endpoints,0
hutt_engine,exceptions,4
hutt_engine,hold_slack_ns,0.107467
hutt_engine,period_ns,7.5
hutt_engine,power_mw,41.7126
hutt_engine,setup_slack_ns,0.257208
hutt_engine,synth_cells,20589
hutt_engine,timed_endpoints,9887
hutt_engine,wire_length_um,1.12231e+06
