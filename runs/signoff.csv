name,figure,value
csv_sector,aspect_ratio,1.93935
csv_sector,bench_frame_cycles,2
csv_sector,bench_latency_cycles,10
csv_sector,cell_area_um2,189910
csv_sector,core_area_um2,381533
csv_sector,die_area_um2,409796
csv_sector,excepted_endpoints,1584
csv_sector,exceptions,4
csv_sector,hold_slack_ns,0.100523
csv_sector,max_delays_ns,20
csv_sector,period_ns,12.5
csv_sector,power_mw,10.2862
csv_sector,setup_slack_ns,1.16668
csv_sector,synth_cells,20076
csv_sector,timed_endpoints,10726
csv_sector,wire_length_um,962110
csv_top,aspect_ratio,1.01018
csv_top,bench_frame_cycles,2
csv_top,bench_latency_cycles,10
csv_top,cell_area_um2,188844
csv_top,core_area_um2,4.09613e+06
csv_top,die_area_um2,4.18159e+06
csv_top,excepted_endpoints,498
csv_top,exceptions,8
csv_top,hold_slack_ns,0.01526
csv_top,latency_spread_cycles,0
csv_top,max_delays_ns,30
csv_top,period_ns,12.5
csv_top,power_mw,82.6046
csv_top,setup_slack_ns,0.734675
csv_top,synth_cells,15989
csv_top,timed_endpoints,10793
csv_top,wire_length_um,1.67282e+06
csv_top_eco,aspect_ratio,1.01018
csv_top_eco,bench_frame_cycles,2
csv_top_eco,bench_latency_cycles,10
csv_top_eco,cell_area_um2,193614
csv_top_eco,core_area_um2,4.09613e+06
csv_top_eco,die_area_um2,4.18159e+06
csv_top_eco,excepted_endpoints,526
csv_top_eco,exceptions,8
csv_top_eco,hold_slack_ns,0.054841
csv_top_eco,latency_spread_cycles,0
csv_top_eco,max_delays_ns,30
csv_top_eco,period_ns,12.5
csv_top_eco,power_mw,82.5001
csv_top_eco,setup_slack_ns,0.972541
csv_top_eco,synth_cells,15955
csv_top_eco,timed_endpoints,10968
csv_top_eco,wire_length_um,1.70317e+06
