name,figure,value
lorikeet_cca,bench_frame_latency_cycles,1621
lorikeet_cca,bench_frames_lost,0
lorikeet_cca,cell_area_um2,25387.3
lorikeet_cca,core_area_um2,86667.7
lorikeet_cca,die_area_um2,87969.9
lorikeet_cca,excepted_endpoints,5823
lorikeet_cca,exceptions,53
lorikeet_cca,hold_slack_ns,0.003513
lorikeet_cca,max_delays_ns,13.8194
lorikeet_cca,period_ns,0.69444
lorikeet_cca,power_mw,238.216
lorikeet_cca,setup_slack_ns,0.026844
lorikeet_cca,synth_cells,132360
lorikeet_cca,timed_endpoints,151974
lorikeet_cca,wire_length_um,995389
lorikeet_cca_2ch,bench_frame_latency_cycles,1621
lorikeet_cca_2ch,bench_frames_lost,0
lorikeet_cca_2ch,cell_area_um2,14978.6
lorikeet_cca_2ch,core_area_um2,48784.9
lorikeet_cca_2ch,die_area_um2,49763.3
lorikeet_cca_2ch,excepted_endpoints,3873
lorikeet_cca_2ch,exceptions,53
lorikeet_cca_2ch,hold_slack_ns,0.004462
lorikeet_cca_2ch,max_delays_ns,13.8194
lorikeet_cca_2ch,period_ns,0.69444
lorikeet_cca_2ch,power_mw,138.867
lorikeet_cca_2ch,setup_slack_ns,0.020296
lorikeet_cca_2ch,synth_cells,74542
lorikeet_cca_2ch,timed_endpoints,96990
lorikeet_cca_2ch,wire_length_um,573180
