name,figure,value
lsa,bench_cycles,24920
lsa,bench_cycles_per_line,512
lsa,bench_lines_dropped,0
lsa,cell_area_um2,3495.41
lsa,core_area_um2,71920.5
lsa,die_area_um2,72857.5
lsa,excepted_endpoints,1597
lsa,exceptions,18
lsa,hold_slack_ns,0.006839
lsa,max_delays_ns,12.6
lsa,period_ns,1
lsa,power_mw,455.516
lsa,setup_slack_ns,0.013694
lsa,synth_cells,18470
lsa,timed_endpoints,28107
lsa,wire_length_um,271946
lsa_lane,bench_cycles,24920
lsa_lane,bench_cycles_per_line,512
lsa_lane,bench_lines_dropped,0
lsa_lane,cell_area_um2,2450.56
lsa_lane,core_area_um2,7284.98
lsa_lane,die_area_um2,7551.27
lsa_lane,excepted_endpoints,1942
lsa_lane,exceptions,17
lsa_lane,hold_slack_ns,0.001959
lsa_lane,max_delays_ns,11
lsa_lane,period_ns,1
lsa_lane,power_mw,53.9433
lsa_lane,setup_slack_ns,0.029252
lsa_lane,synth_cells,18213
lsa_lane,timed_endpoints,9849
lsa_lane,wire_length_um,99183.9
