name,figure,value
csv_sector,bench_frame_cycles,2
csv_sector,bench_latency_cycles,10
csv_sector,cell_area_um2,174079
csv_sector,core_area_um2,326996
csv_sector,die_area_um2,353196
csv_sector,excepted_endpoints,1584
csv_sector,exceptions,4
csv_sector,hold_slack_ns,0.042598
csv_sector,max_delays_ns,20
csv_sector,period_ns,12.5
csv_sector,power_mw,9.61626
csv_sector,setup_slack_ns,-0.483455
csv_sector,synth_cells,20117
csv_sector,timed_endpoints,10626
csv_sector,wire_length_um,964017
