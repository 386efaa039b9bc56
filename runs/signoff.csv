name,figure,value
hutt_bd,bench_decodes,1320
hutt_bd,bench_subframe_cycles,76659
hutt_bd,cell_area_um2,619382
hutt_bd,core_area_um2,1.06847e+07
hutt_bd,die_area_um2,1.09352e+07
hutt_bd,die_aspect_width_to_height,1.70032
hutt_bd,excepted_endpoints,1718
hutt_bd,exceptions,26
hutt_bd,hold_slack_ns,0.0503
hutt_bd,max_delays_ns,7.5
hutt_bd,period_ns,7.5
hutt_bd,power_mw,230.019
hutt_bd,setup_slack_ns,0.055533
hutt_bd,synth_cells,20112
hutt_bd,timed_endpoints,25113
hutt_bd,wire_length_um,4.33041e+06
hutt_bd2,bench_decodes,1320
hutt_bd2,bench_subframe_cycles,76659
hutt_bd2,cell_area_um2,601543
hutt_bd2,core_area_um2,1.06847e+07
hutt_bd2,die_area_um2,1.09352e+07
hutt_bd2,die_aspect_width_to_height,1.70032
hutt_bd2,excepted_endpoints,1718
hutt_bd2,exceptions,26
hutt_bd2,hold_slack_ns,0.051064
hutt_bd2,max_delays_ns,7.5
hutt_bd2,period_ns,7.5
hutt_bd2,power_mw,157.329
hutt_bd2,setup_slack_ns,0.06568
hutt_bd2,synth_cells,21920
hutt_bd2,timed_endpoints,25741
hutt_bd2,wire_length_um,4.27958e+06
hutt_bd_eco,bench_decodes,1320
hutt_bd_eco,bench_subframe_cycles,76659
hutt_bd_eco,cell_area_um2,649022
hutt_bd_eco,core_area_um2,1.06847e+07
hutt_bd_eco,die_area_um2,1.09352e+07
hutt_bd_eco,die_aspect_width_to_height,1.70032
hutt_bd_eco,excepted_endpoints,1718
hutt_bd_eco,exceptions,26
hutt_bd_eco,hold_slack_ns,0.007889
hutt_bd_eco,max_delays_ns,7.5
hutt_bd_eco,period_ns,7.5
hutt_bd_eco,power_mw,232.398
hutt_bd_eco,setup_slack_ns,0.061092
hutt_bd_eco,synth_cells,21443
hutt_bd_eco,timed_endpoints,25729
hutt_bd_eco,wire_length_um,4.47338e+06
hutt_bd_lp,bench_decodes,1320
hutt_bd_lp,bench_subframe_cycles,76659
hutt_bd_lp,cell_area_um2,649022
hutt_bd_lp,core_area_um2,1.06847e+07
hutt_bd_lp,die_area_um2,1.09352e+07
hutt_bd_lp,die_aspect_width_to_height,1.70032
hutt_bd_lp,excepted_endpoints,1718
hutt_bd_lp,exceptions,26
hutt_bd_lp,hold_slack_ns,0.007889
hutt_bd_lp,max_delays_ns,7.5
hutt_bd_lp,period_ns,7.5
hutt_bd_lp,power_mw,170.347
hutt_bd_lp,setup_slack_ns,0.061092
hutt_bd_lp,synth_cells,21443
hutt_bd_lp,timed_endpoints,25729
hutt_bd_lp,wire_length_um,4.47338e+06
hutt_engine,bench_candidate_cycles,279
hutt_engine,cell_area_um2,366249
hutt_engine,core_area_um2,1.29325e+06
hutt_engine,die_area_um2,1.37917e+06
hutt_engine,die_aspect_height_to_width,1.3
hutt_engine,excepted_endpoints,0
hutt_engine,exceptions,4
hutt_engine,hold_slack_ns,0.087495
hutt_engine,period_ns,7.5
hutt_engine,power_mw,42.2104
hutt_engine,setup_slack_ns,0.160443
hutt_engine,synth_cells,20589
hutt_engine,timed_endpoints,9887
hutt_engine,wire_length_um,1.12231e+06
hutt_engine_eco,bench_candidate_cycles,279
hutt_engine_eco,cell_area_um2,366968
hutt_engine_eco,core_area_um2,1.29325e+06
hutt_engine_eco,die_area_um2,1.37917e+06
hutt_engine_eco,die_aspect_height_to_width,1.3
hutt_engine_eco,excepted_endpoints,0
hutt_engine_eco,exceptions,4
hutt_engine_eco,hold_slack_ns,0.08747
hutt_engine_eco,period_ns,7.5
hutt_engine_eco,power_mw,42.2822
hutt_engine_eco,setup_slack_ns,0.16004
hutt_engine_eco,synth_cells,20558
hutt_engine_eco,timed_endpoints,9919
hutt_engine_eco,wire_length_um,1.1283e+06
hutt_engine_lp,bench_candidate_cycles,279
hutt_engine_lp,cell_area_um2,357943
hutt_engine_lp,core_area_um2,1.29325e+06
hutt_engine_lp,die_area_um2,1.37917e+06
hutt_engine_lp,die_aspect_height_to_width,1.3
hutt_engine_lp,excepted_endpoints,0
hutt_engine_lp,exceptions,4
hutt_engine_lp,hold_slack_ns,0.050052
hutt_engine_lp,period_ns,7.5
hutt_engine_lp,power_mw,26.8076
hutt_engine_lp,setup_slack_ns,0.069748
hutt_engine_lp,synth_cells,20831
hutt_engine_lp,timed_endpoints,9598
hutt_engine_lp,wire_length_um,1.16293e+06
