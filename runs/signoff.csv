name,figure,value
medano_xcd,bench_mb_cycles,217
medano_xcd,bench_stream_end_ns,577836
medano_xcd,bench_stream_start_ns,189478
medano_xcd,cell_area_um2,3.14541e+06
medano_xcd,core_area_um2,8.5115e+06
medano_xcd,die_area_um2,8.64e+06
medano_xcd,excepted_endpoints,1198
medano_xcd,exceptions,19
medano_xcd,hold_slack_ns,0.114841
medano_xcd,max_delays_ns,6
medano_xcd,period_ns,6.17
medano_xcd,power_mw,159.56
medano_xcd,setup_slack_ns,0.149967
medano_xcd,synth_cells,165373
medano_xcd,timed_endpoints,110828
medano_xcd,wire_length_um,9.82298e+06
medano_xcd-eco1,bench_mb_cycles,217
medano_xcd-eco1,bench_stream_end_ns,577836
medano_xcd-eco1,bench_stream_start_ns,189478
medano_xcd-eco1,cell_area_um2,3.15772e+06
medano_xcd-eco1,core_area_um2,8.5115e+06
medano_xcd-eco1,die_area_um2,8.64e+06
medano_xcd-eco1,excepted_endpoints,1198
medano_xcd-eco1,exceptions,18
medano_xcd-eco1,hold_slack_ns,0.072516
medano_xcd-eco1,max_delays_ns,6
medano_xcd-eco1,period_ns,6.17
medano_xcd-eco1,power_mw,161.578
medano_xcd-eco1,setup_slack_ns,-0.403522
medano_xcd-eco1,synth_cells,167576
medano_xcd-eco1,timed_endpoints,110296
medano_xcd-eco1,wire_length_um,1.07975e+07
