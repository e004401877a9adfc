name,figure,value
hydraulic_engine,bench_frame_cycles,78
hydraulic_engine,bench_substep_cycles,38
hydraulic_engine,cell_area_um2,1.09335e+06
hydraulic_engine,core_area_um2,4.10944e+06
hydraulic_engine,die_area_um2,4.21346e+06
hydraulic_engine,excepted_endpoints,15788
hydraulic_engine,exceptions,10
hydraulic_engine,hold_slack_ns,0.062197
hydraulic_engine,max_delays_ns,62.5
hydraulic_engine,period_ns,12.5
hydraulic_engine,power_mw,125.209
hydraulic_engine,setup_slack_ns,0.56127
hydraulic_engine,synth_cells,83701
hydraulic_engine,timed_endpoints,70538
hydraulic_engine,wire_length_um,5.44434e+06
