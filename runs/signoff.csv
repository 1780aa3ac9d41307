name,figure,value
vigor_mfe,bench_codeword_cycles,7939
vigor_mfe,bench_lanes,2
vigor_mfe,bench_release_latency,4
vigor_mfe,cell_area_um2,1.43859e+06
vigor_mfe,codeword_lane_cycles,15878
vigor_mfe,core_area_um2,9.58866e+06
vigor_mfe,die_area_um2,1.00585e+07
vigor_mfe,excepted_endpoints,580
vigor_mfe,exceptions,18
vigor_mfe,hold_slack_ns,-0.030364
vigor_mfe,max_delays_ns,80.66
vigor_mfe,period_ns,11.625
vigor_mfe,power_mw,54.151
vigor_mfe,setup_slack_ns,0.042181
vigor_mfe,synth_cells,57896
vigor_mfe,timed_endpoints,56690
vigor_mfe,wire_length_um,4.94605e+06
