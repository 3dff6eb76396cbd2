name,figure,value
usb3_video,bench_cycles,6107
usb3_video,bench_packet_link_cycles,131
usb3_video,cell_area_um2,413134
usb3_video,core_area_um2,5.63544e+06
usb3_video,die_area_um2,5.79909e+06
usb3_video,excepted_endpoints,2044
usb3_video,exceptions,50
usb3_video,hold_slack_ns,0.076732
usb3_video,max_delays_ns,94.987
usb3_video,period_ns,12.658
usb3_video,power_mw,79.3607
usb3_video,setup_slack_ns,1.24225
usb3_video,synth_cells,22593
usb3_video,timed_endpoints,38065
usb3_video,wire_length_um,2.46508e+06
usb3_video_100,bench_cycles,7556
usb3_video_100,bench_packet_link_cycles,131
usb3_video_100,cell_area_um2,412578
usb3_video_100,core_area_um2,5.63544e+06
usb3_video_100,die_area_um2,5.79909e+06
usb3_video_100,excepted_endpoints,2036
usb3_video_100,exceptions,50
usb3_video_100,hold_slack_ns,0.079344
usb3_video_100,max_delays_ns,91
usb3_video_100,period_ns,10
usb3_video_100,power_mw,83.2201
usb3_video_100,setup_slack_ns,0.248469
usb3_video_100,synth_cells,22929
usb3_video_100,timed_endpoints,38239
usb3_video_100,wire_length_um,2.64691e+06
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
usb3_video_compact,cell_area_um2,405738
usb3_video_compact,core_area_um2,4.34626e+06
usb3_video_compact,die_area_um2,4.47562e+06
usb3_video_compact,excepted_endpoints,2040
usb3_video_compact,exceptions,50
usb3_video_compact,hold_slack_ns,0.042732
usb3_video_compact,max_delays_ns,94.987
usb3_video_compact,period_ns,12.658
usb3_video_compact,power_mw,78.092
usb3_video_compact,setup_slack_ns,1.20677
usb3_video_compact,synth_cells,22593
usb3_video_compact,timed_endpoints,38079
usb3_video_compact,wire_length_um,2.25792e+06
usb3_video_eco,bench_cycles,6107
usb3_video_eco,bench_packet_link_cycles,131
usb3_video_eco,cell_area_um2,413135
usb3_video_eco,core_area_um2,5.63544e+06
usb3_video_eco,die_area_um2,5.79909e+06
usb3_video_eco,eco_changed_cells,2
usb3_video_eco,excepted_endpoints,2044
usb3_video_eco,exceptions,50
usb3_video_eco,hold_slack_ns,0.07997
usb3_video_eco,max_delays_ns,94.987
usb3_video_eco,period_ns,12.658
usb3_video_eco,power_mw,79.3623
usb3_video_eco,setup_slack_ns,1.24225
usb3_video_eco,synth_cells,22593
usb3_video_eco,timed_endpoints,38065
usb3_video_eco,wire_length_um,2.47986e+06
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
