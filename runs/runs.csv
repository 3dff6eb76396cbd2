run,level,commit,streams,stage,setup_wns_ns,setup_tns_ns,clk_link_wns_ns,clk_fabric_wns_ns,hold_wns_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
r01a,usb3_video,02d6a58,1,place,2.214,0.00,4.343,4.544,0.070,,,22819,310388,48.2,r01_trial_placement.rst
r01b,usb3_video,02d6a58,2,place,1.771,0.00,4.301,4.378,0.053,,,25585,334233,48.6,r01_trial_placement.rst
r01c,usb3_video,02d6a58,3,place,1.632,0.00,4.035,4.454,0.058,,,27173,351633,48.9,r01_trial_placement.rst
r02,usb3_video,10a9122+,3,signoff,0.475,0.00,,,0.063,0,1,30676,389452,49.4,r02_first_routed.rst
r03,usb3_video,476c3b6,3,signoff,1.776,0.00,,,0.086,0,0,30009,388080,49.3,r03_second_routed.rst
r04,usb3_video,a14f6f6,3,signoff,0.400,0.00,,,0.058,0,1,30013,385744,49.3,r04_signoff.rst
r05,usb3_video,0555451,3,signoff,1.713,0.00,,,0.081,0,0,29652,383908,48.2,r05_signoff_pass.rst
r06,usb3_video,0e52cd3,3,signoff,0.800,0.00,,,0.037,0,0,31552,400049,48.5,r06_base_closure.rst
r07,usb3_video_eco,788ffc7,3,signoff eco,0.800,0.00,,,0.063,0,0,31605,400190,48.5,r07_eco.rst
r08,usb3_video,b6ec889,3,release,0.800,0.00,,,0.037,0,0,31552,400049,48.5,r08_release.rst
r09,usb3_video_100,0e52cd3,3,timing read at 10 ns,-1.858,-132.2,,,0.037,,,,,,r09_grade_read.rst
r10,usb3_video_100,fd8afbb,3,signoff,0.441,0.00,,,0.078,0,0,31484,,,r10_grade_first.rst
r11,usb3_video_100,eb424b9,3,signoff,0.597,0.00,,,0.086,0,0,31797,404760,48.6,r11_grade_signoff.rst
r12,usb3_video,eb424b9,3,signoff,1.584,0.00,,,0.053,0,0,30970,399462,48.5,r12_base_rebuilt.rst
r13,usb3_video,f06a225,3,signoff partial,1.378,0.00,,,0.068,0,0,30627,,,r13_records.rst
r13,usb3_video_eco,f06a225,3,signoff eco partial,1.377,0.00,,,0.068,0,0,30682,,,r13_records.rst
r14,usb3_video,7cb8776,3,release,1.377,0.00,,,0.068,0,0,30627,,,r14_release.rst
r14,usb3_video_eco,7cb8776,3,release,1.377,0.00,,,0.068,0,0,30682,,,r14_release.rst
r14,usb3_video_100,7cb8776,3,release,0.597,0.00,,,0.086,0,0,31797,,,r14_release.rst
r15,usb3_video,a62650d,3,bench,,,,,,,,,,,r15_bench_on_1_1.rst
r16,usb3_video,6280b29,3,final,1.077,0.00,3.349,3.993,0.071,,,31372,,49,r16_spares.rst
r16,usb3_video_100,6280b29,3,final,0.865,0.00,4.255,4.997,0.071,,,33005,,49,r16_spares.rst
r17,usb3_video,6ebf4f8,3,signoff partial,1.406,0.00,,,0.044,0,,32710,411746,48.7,r17_release12_layouts.rst
r17,usb3_video_eco,6ebf4f8,3,signoff eco partial,0.655,0.00,,,0.044,0,,32762,411879,48.7,r17_release12_layouts.rst
r17,usb3_video_100,6ebf4f8,3,signoff partial,0.730,0.00,,,0.067,0,,34291,418459,48.8,r17_release12_layouts.rst
r18,usb3_video,a283d93,3,release,1.406,0.00,,,0.044,0,0,32710,411746,48.7,r18_release_run.rst
r18,usb3_video_eco,a283d93,3,release,0.655,0.00,,,0.044,0,0,32762,411879,48.7,r18_release_run.rst
r18,usb3_video_100,a283d93,3,release,0.730,0.00,,,0.067,0,0,34291,418459,48.8,r18_release_run.rst
r19,usb3_video,6017e82,3,release,1.406,0.00,,,0.044,0,0,32710,411746,48.7,r19_release.rst
r19,usb3_video_eco,6017e82,3,release,0.655,0.00,,,0.044,0,0,32762,411879,48.7,r19_release.rst
r19,usb3_video_100,6017e82,3,release,0.730,0.00,,,0.067,0,0,34291,418459,48.8,r19_release.rst
r22,usb3_video,6017e82,3,clock tree read on the released layout,,,,,,,,,,,r22_clock_insertion.rst
r20,usb3_video,b17770e,3,bench,,,,,,,,,,,r20_a1_bench.rst
r20,usb3_video_a1,e468889,3,bench mutants coverage,,,,,,,,,,,r20_a1_bench.rst
r20,usb3_video_100_a1,e468889,3,bench,,,,,,,,,,,r20_a1_bench.rst
r21,usb3_video,19903e5,3,signoff partial,,,,,,,,,,,r21_feed_points.rst
r21,usb3_video_eco,19903e5,3,signoff partial,,,,,,,,,,,r21_feed_points.rst
r21,usb3_video_100,19903e5,3,signoff partial,,,,,,,,,,,r21_feed_points.rst
r23,usb3_video_eco_a1,6a72e95,3,signoff,0.654,0.00,,,0.043,0,0,32762,411879,48.7,r23_a1_layouts.rst
r23,usb3_video_100_a1,6a72e95,3,signoff,0.729,0.00,,,0.067,0,0,34291,418459,48.8,r23_a1_layouts.rst
r23,usb3_video_a1,6a72e95,3,signoff,1.406,0.00,,,0.044,0,0,32710,411746,48.7,r23_a1_layouts.rst
r24,usb3_video,d77026e,3,release,1.406,0.00,,,0.044,0,0,32710,411746,48.7,r24_release.rst
r24,usb3_video_eco,d77026e,3,release,0.655,0.00,,,0.044,0,0,32762,411879,48.7,r24_release.rst
r24,usb3_video_100,d77026e,3,release,0.730,0.00,,,0.067,0,0,34291,418459,48.8,r24_release.rst
r24,usb3_video_a1,d77026e,3,release,1.406,0.00,,,0.044,0,0,32710,411746,48.7,r24_release.rst
r24,usb3_video_eco_a1,d77026e,3,release,0.654,0.00,,,0.043,0,0,32762,411879,48.7,r24_release.rst
r24,usb3_video_100_a1,d77026e,3,release,0.729,0.00,,,0.067,0,0,34291,418459,48.8,r24_release.rst
r25,usb3_video,b455327,3,bench,,,,,,,,,,,r25_receive_fifo_slot.rst
r25,usb3_video_a1,b455327,3,bench,,,,,,,,,,,r25_receive_fifo_slot.rst
r25,usb3_video_100_a1,b455327,3,bench,,,,,,,,,,,r25_receive_fifo_slot.rst
r26,usb3_video top trial,dadf75d,3,top trial,,,,,,0,0,,,,r26_top_trial.rst
r26,usb3_video top trial (whole-outline met5),dadf75d,3,top trial,,,,,,0,86,,,,r26_top_trial.rst
r27,usb3_video_a1,75381db,3,release,1.406,0.00,,,0.044,0,0,32710,411746,48.7,r27_a1_timed_synthesis.rst
r27,usb3_video_eco_a1,75381db,3,release,0.654,0.00,,,0.043,0,0,32762,411879,48.7,r27_a1_timed_synthesis.rst
r27,usb3_video_100_a1,75381db,3,release,0.729,0.00,,,0.067,0,0,34291,418459,48.8,r27_a1_timed_synthesis.rst
r33,usb3_video,a2d58b0,3,final,1.373,0.00,3.405,2.417,0.065,,,,,,r33_ahb_region.rst
r33,usb3_video_100,a2d58b0,3,final,0.637,0.00,3.396,3.294,0.097,,,,,,r33_ahb_region.rst
r33,usb3_video,cfb09d3,3,signoff partial,0.853,0.00,,,0.071,0,,32382,408967,48.6,r33_ahb_region.rst
r33,usb3_video_eco,cfb09d3,3,signoff partial,0.853,0.00,,,0.085,0,,32425,409075,48.6,r33_ahb_region.rst
r33,usb3_video_100,cfb09d3,3,signoff partial,0.359,0.00,,,0.072,0,,33929,416341,48.8,r33_ahb_region.rst
r34,usb3_video,a2d58b0,3,ci stitched,0.187,0.00,4.059,3.064,0.103,,,,,,r34_ci_time.rst
r34,usb3_video_100,a2d58b0,3,ci stitched,-0.372,-10.68,3.21,3.482,0.074,,,,,,r34_ci_time.rst
r34,usb3_video,07f0ab5,3,ci stitched,0.187,0.00,4.059,3.064,0.103,,,,,,r34_ci_time.rst
r34,usb3_video_100,07f0ab5,3,ci stitched,-0.372,-10.68,3.21,3.482,0.074,,,,,,r34_ci_time.rst
r34,usb3_video_eco,07f0ab5,3,ci early on the synthesized netlist,,,,,,,,,,,r34_ci_time.rst
r29,usb3_video,495b97c,3,final and power,1.410,0.00,3.360,3.428,0.079,,,,,,r29_rtl_power.rst
r29,usb3_video,1de95e8,3,final and power; bench mutants coverage,1.103,0.00,3.969,4.365,0.072,,,,,,r29_rtl_power.rst
r29,usb3_video,b2fdfcf,3,final and power; bench mutants coverage,1.311,0.00,3.428,3.716,0.065,,,,,,r29_rtl_power.rst
r29,usb3_video,bade91f,3,final and power; bench mutants coverage,1.140,0.00,4.162,4.586,0.076,,,,,,r29_rtl_power.rst
r29,usb3_video,8310257,3,final and power; bench mutants coverage,1.453,0.00,3.096,3.817,0.066,,,,,,r29_rtl_power.rst
r29,usb3_video,3d62e6b,3,final and power; bench mutants coverage,0.942,0.00,4.122,5.002,0.083,,,,,,r29_rtl_power.rst
r29,usb3_video_100,495b97c,3,final and power,0.534,0.00,3.105,3.938,0.056,,,,,,r29_rtl_power.rst
r29,usb3_video_100,3d62e6b,3,final and power; bench mutants coverage,0.486,0.00,3.144,3.700,0.071,,,,,,r29_rtl_power.rst
r31,usb3_video (no pin diodes),a2d58b0,3,final,1.373,0.00,3.405,2.417,0.065,,,32024,,49,r31_pin_diodes.rst
r31,usb3_video,e1d33ec,3,final,1.352,0.00,3.460,2.466,0.062,,,32210,,49,r31_pin_diodes.rst
r31,usb3_video_eco,e1d33ec,3,final,1.352,0.00,1.874,2.466,0.062,,,32212,,49,r31_pin_diodes.rst
r31,usb3_video_100 (no pin diodes),a2d58b0,3,final,0.637,0.00,3.396,3.294,0.097,,,33169,,49,r31_pin_diodes.rst
r31,usb3_video_100,e1d33ec,3,final,0.616,0.00,3.517,3.314,0.095,,,33368,,49,r31_pin_diodes.rst
r31,usb3_video top trial,e1d33ec,3,top trial,,,,,,0,0,,,,r31_pin_diodes.rst
r31,usb3_video_eco top trial,e1d33ec,3,top trial,,,,,,0,0,,,,r31_pin_diodes.rst
r31,usb3_video_100 top trial,e1d33ec,3,top trial,,,,,,0,0,,,,r31_pin_diodes.rst
r35,usb3_video,cd79170,3,final,0.754,0.00,3.403,4.804,0.079,,,,,,r35_clock_integrated.rst
r35,usb3_video_100,cd79170,3,final,0.600,0.00,,,0.083,,,,,,r35_clock_integrated.rst
r35,usb3_video,b9dd734,3,final,0.639,0.00,3.003,4.519,0.102,,,,,,r35_clock_integrated.rst
r35,usb3_video_100,b9dd734,3,final,0.671,0.00,4.492,4.586,0.080,,,,,,r35_clock_integrated.rst
r35,usb3_video_eco,b9dd734,3,final,0.639,0.00,2.194,4.519,0.113,,,,,,r35_clock_integrated.rst
r32,usb3_video,a2d58b0,3,signoff partial,,,,,,,,,,,r32_supply_grid.rst
r32,usb3_video_100,a2d58b0,3,signoff partial,,,,,,,,,,,r32_supply_grid.rst
r32,usb3_video,9f97769,3,signoff partial,,,,,,,0,,,,r32_supply_grid.rst
r32,usb3_video_eco,9f97769,3,signoff partial,,,,,,,,,,,r32_supply_grid.rst
r32,usb3_video_100,9f97769,3,signoff partial,,,,,,,0,,,,r32_supply_grid.rst
r32,usb3_video top trial,9f97769,3,top trial,,,,,,0,0,,,,r32_supply_grid.rst
r32,usb3_video_eco top trial,9f97769,3,top trial,,,,,,0,0,,,,r32_supply_grid.rst
r32,usb3_video_100 top trial,9f97769,3,top trial,,,,,,0,0,,,,r32_supply_grid.rst
r30,usb3_video,e9681ef,3,final,1.410,0.00,,,0.084,,,,,,r30_clock_tree.rst
r30,usb3_video,e2d4cfa,3,signoff timing,1.362,0.00,,,0.091,,,,,,r30_clock_tree.rst
r30,usb3_video_eco,e2d4cfa,3,signoff timing,1.362,0.00,,,0.098,,,,,,r30_clock_tree.rst
r30,usb3_video_100,e2d4cfa,3,signoff timing,0.792,0.00,,,0.064,,,,,,r30_clock_tree.rst
r36,usb3_video,d5a33d7,3,signoff,0.867,0.00,,,0.058,0,0,32790,411420,48.7,r36_b0_integration.rst
r36,usb3_video_eco,d5a33d7,3,signoff eco,0.867,0.00,,,0.094,0,0,32790,411418,48.7,r36_b0_integration.rst
r36,usb3_video_100,d5a33d7,3,signoff,0.619,0.00,,,0.072,0,0,34077,418650,48.8,r36_b0_integration.rst
r37,usb3_video,75de765,3,release,0.867,0.00,,,0.058,0,0,32790,411420,48.7,r37_release.rst
r37,usb3_video_eco,75de765,3,release,0.867,0.00,,,0.094,0,0,32790,411418,48.7,r37_release.rst
r37,usb3_video_100,75de765,3,release,0.619,0.00,,,0.072,0,0,34077,418650,48.8,r37_release.rst
r39,usb3_video_compact,84b308d,3,grt,1.302,0.00,4.001,3.843,0.077,0,,31694,,62.4,r39_compact_place.rst
r40,usb3_video_compact,84b308d,3,signoff,1.524,0.00,,,0.072,0,0,31716,400906,62.4,r40_compact_signoff.rst
r41,usb3_video,c3296d6,3,release,0.867,0.00,,,0.058,0,0,32790,411420,48.7,r41_release.rst
r41,usb3_video_eco,c3296d6,3,release,0.867,0.00,,,0.094,0,0,32790,411418,48.7,r41_release.rst
r41,usb3_video_100,c3296d6,3,release,0.619,0.00,,,0.072,0,0,34077,418650,48.8,r41_release.rst
r41,usb3_video_compact,c3296d6,3,release,1.524,0.00,,,0.072,0,0,31716,400906,62.4,r41_release.rst
r42,usb3_video,8c9afb7,3,bench,,,,,,,,,,,r42_rtl_faults_bench.rst
r43,usb3_video,312acbf,3,final,1.313,0.00,,,0.081,0,0,,,,r43_b1_layouts.rst
r43,usb3_video_100,312acbf,3,final,0.015,0.00,,,0.085,0,0,,,,r43_b1_layouts.rst
r43,usb3_video_compact,312acbf,3,final,0.999,0.00,,,0.051,0,0,,,,r43_b1_layouts.rst
r44,usb3_video,312acbf,3,signoff,1.242,0.00,,,0.077,0,0,32621,413134,48.7,r44_b1_signoff.rst
r44,usb3_video_eco,312acbf,3,signoff,1.242,0.00,,,0.080,0,0,32621,413135,48.7,r44_b1_signoff.rst
r44,usb3_video_100,312acbf,3,signoff,0.248,0.00,,,0.079,0,0,33469,412578,48.7,r44_b1_signoff.rst
r44,usb3_video_compact,312acbf,3,signoff,1.207,0.00,,,0.043,0,0,31697,405738,62.5,r44_b1_signoff.rst
r45,usb3_video,f86f699,3,final,1.548,0.00,4.523,3.939,0.044,0,0,,,,r45_rx_flush_layouts.rst
r45,usb3_video_100,ec6091a,3,final,0.792,0.00,1.434,4.534,0.070,0,0,,,,r45_rx_flush_layouts.rst
r45,usb3_video_compact,f86f699,3,final,0.963,0.00,4.368,4.070,0.048,0,0,,,,r45_rx_flush_layouts.rst
r46,usb3_video,f17d526,3,signoff,1.391,0.00,,,0.053,0,0,32619,410912,48.7,r46_b1_signoff.rst
r46,usb3_video_eco,5ea9b1a,3,signoff,1.391,0.00,,,0.089,0,0,32619,410913,48.7,r46_b1_signoff.rst
r46,usb3_video_100,ec6091a,3,signoff,0.542,0.00,,,0.068,0,0,34939,424079,48.9,r46_b1_signoff.rst
r46,usb3_video_compact,f17d526,3,signoff,1.191,0.00,,,0.053,0,0,31779,401259,62.4,r46_b1_signoff.rst
