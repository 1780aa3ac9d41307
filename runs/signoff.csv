name,figure,value
vigor_mfe,bench_codeword_cycles,7939
vigor_mfe,bench_frame_cycles,5659
vigor_mfe,bench_lanes,2
vigor_mfe,bench_release_latency,4
vigor_mfe,cell_area_um2,1.63539e+06
vigor_mfe,codeword_lane_cycles,15878
vigor_mfe,core_area_um2,1.01134e+07
vigor_mfe,die_area_um2,1.05958e+07
vigor_mfe,excepted_endpoints,587
vigor_mfe,exceptions,18
vigor_mfe,hold_slack_ns,0.082678
vigor_mfe,max_delays_ns,80.66
vigor_mfe,period_ns,11.625
vigor_mfe,power_mw,54.9964
vigor_mfe,setup_slack_ns,0.718923
vigor_mfe,synth_cells,60810
vigor_mfe,timed_endpoints,60405
vigor_mfe,wire_length_um,5.43105e+06
