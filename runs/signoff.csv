name,figure,value
usb3_video,bench_cycles,6102
usb3_video,bench_packet_link_cycles,131
usb3_video,cell_area_um2,400049
usb3_video,core_area_um2,5.63544e+06
usb3_video,die_area_um2,5.79909e+06
usb3_video,excepted_endpoints,2016
usb3_video,exceptions,48
usb3_video,hold_slack_ns,0.037237
usb3_video,max_delays_ns,52.658
usb3_video,period_ns,12.658
usb3_video,power_mw,94.4716
usb3_video,setup_slack_ns,0.799711
usb3_video,synth_cells,22252
usb3_video,timed_endpoints,37351
usb3_video,wire_length_um,2.4795e+06
usb3_video_eco,bench_cycles,6102
usb3_video_eco,bench_packet_link_cycles,131
usb3_video_eco,cell_area_um2,400185
usb3_video_eco,core_area_um2,5.63544e+06
usb3_video_eco,die_area_um2,5.79909e+06
usb3_video_eco,eco_changed_cells,3
usb3_video_eco,excepted_endpoints,2016
usb3_video_eco,exceptions,48
usb3_video_eco,hold_slack_ns,0.062586
usb3_video_eco,max_delays_ns,52.658
usb3_video_eco,period_ns,12.658
usb3_video_eco,power_mw,94.4734
usb3_video_eco,setup_slack_ns,0.799711
usb3_video_eco,synth_cells,22252
usb3_video_eco,timed_endpoints,37351
usb3_video_eco,wire_length_um,2.49244e+06
