name,figure,value
usb3_video,bench_cycles,6107
usb3_video,bench_packet_link_cycles,131
usb3_video,cell_area_um2,410912
usb3_video,core_area_um2,5.63544e+06
usb3_video,die_area_um2,5.79909e+06
usb3_video,excepted_endpoints,2040
usb3_video,exceptions,50
usb3_video,hold_slack_ns,0.052803
usb3_video,max_delays_ns,94.987
usb3_video,period_ns,12.658
usb3_video,power_mw,78.7364
usb3_video,setup_slack_ns,1.39139
usb3_video,synth_cells,22538
usb3_video,timed_endpoints,38273
usb3_video,wire_length_um,2.50767e+06
usb3_video_100,bench_cycles,7556
usb3_video_100,bench_packet_link_cycles,131
usb3_video_100,cell_area_um2,424079
usb3_video_100,core_area_um2,5.63544e+06
usb3_video_100,die_area_um2,5.79909e+06
usb3_video_100,excepted_endpoints,2040
usb3_video_100,exceptions,50
usb3_video_100,hold_slack_ns,0.068232
usb3_video_100,max_delays_ns,91
usb3_video_100,period_ns,10
usb3_video_100,power_mw,83.4035
usb3_video_100,setup_slack_ns,0.54198
usb3_video_100,synth_cells,22932
usb3_video_100,timed_endpoints,38055
usb3_video_100,wire_length_um,2.71575e+06
usb3_video_100_a1,bench_cycles,7550
usb3_video_100_a1,bench_packet_link_cycles,131
usb3_video_100_a1,cell_area_um2,418459
usb3_video_100_a1,core_area_um2,5.63544e+06
usb3_video_100_a1,die_area_um2,5.79909e+06
usb3_video_100_a1,excepted_endpoints,2036
usb3_video_100_a1,exceptions,56
usb3_video_100_a1,hold_slack_ns,0.067149
usb3_video_100_a1,max_delays_ns,86
usb3_video_100_a1,period_ns,10
usb3_video_100_a1,power_mw,105.453
usb3_video_100_a1,setup_slack_ns,0.728537
usb3_video_100_a1,synth_cells,23096
usb3_video_100_a1,timed_endpoints,37825
usb3_video_100_a1,wire_length_um,2.54628e+06
usb3_video_a1,bench_cycles,6102
usb3_video_a1,bench_packet_link_cycles,131
usb3_video_a1,cell_area_um2,411746
usb3_video_a1,core_area_um2,5.63544e+06
usb3_video_a1,die_area_um2,5.79909e+06
usb3_video_a1,excepted_endpoints,2036
usb3_video_a1,exceptions,56
usb3_video_a1,hold_slack_ns,0.043781
usb3_video_a1,max_delays_ns,88.658
usb3_video_a1,period_ns,12.658
usb3_video_a1,power_mw,95.319
usb3_video_a1,setup_slack_ns,1.40599
usb3_video_a1,synth_cells,22871
usb3_video_a1,timed_endpoints,37791
usb3_video_a1,wire_length_um,2.53175e+06
usb3_video_compact,bench_cycles,6107
usb3_video_compact,bench_packet_link_cycles,131
usb3_video_compact,cell_area_um2,401259
usb3_video_compact,core_area_um2,4.34626e+06
usb3_video_compact,die_area_um2,4.47562e+06
usb3_video_compact,excepted_endpoints,2036
usb3_video_compact,exceptions,50
usb3_video_compact,hold_slack_ns,0.053172
usb3_video_compact,max_delays_ns,94.987
usb3_video_compact,period_ns,12.658
usb3_video_compact,power_mw,77.2634
usb3_video_compact,setup_slack_ns,1.19062
usb3_video_compact,synth_cells,22538
usb3_video_compact,timed_endpoints,38199
usb3_video_compact,wire_length_um,2.28129e+06
usb3_video_eco,bench_cycles,6107
usb3_video_eco,bench_packet_link_cycles,131
usb3_video_eco,cell_area_um2,410913
usb3_video_eco,core_area_um2,5.63544e+06
usb3_video_eco,die_area_um2,5.79909e+06
usb3_video_eco,eco_changed_cells,1
usb3_video_eco,excepted_endpoints,2040
usb3_video_eco,exceptions,50
usb3_video_eco,hold_slack_ns,0.088573
usb3_video_eco,max_delays_ns,94.987
usb3_video_eco,period_ns,12.658
usb3_video_eco,power_mw,78.7374
usb3_video_eco,setup_slack_ns,1.39139
usb3_video_eco,synth_cells,22538
usb3_video_eco,timed_endpoints,38273
usb3_video_eco,wire_length_um,2.52218e+06
usb3_video_eco_a1,bench_cycles,6102
usb3_video_eco_a1,bench_packet_link_cycles,131
usb3_video_eco_a1,cell_area_um2,411879
usb3_video_eco_a1,core_area_um2,5.63544e+06
usb3_video_eco_a1,die_area_um2,5.79909e+06
usb3_video_eco_a1,excepted_endpoints,2036
usb3_video_eco_a1,exceptions,56
usb3_video_eco_a1,hold_slack_ns,0.043194
usb3_video_eco_a1,max_delays_ns,88.658
usb3_video_eco_a1,period_ns,12.658
usb3_video_eco_a1,power_mw,95.3197
usb3_video_eco_a1,setup_slack_ns,0.654481
usb3_video_eco_a1,synth_cells,22871
usb3_video_eco_a1,timed_endpoints,37791
usb3_video_eco_a1,wire_length_um,2.54496e+06
