level	role	instance
usb3_video	register	spare_c31_sdfrtp_1_14
usb3_video	inverter	spare_c31_nand2_1_0
usb3_video	event	spare_c31_a21oi_1_0
usb3_video	next_state	spare_c31_inv_2_0
usb3_video	read_term	spare_c31_mux2_1_0
usb3_video	read_driver	spare_c31_buf_4_0
usb3_video	tie	spare_c31_tie_0
usb3_video_eco	register	spare_c31_sdfrtp_1_14
usb3_video_eco	inverter	spare_c31_nand2_1_0
usb3_video_eco	event	spare_c31_a21oi_1_0
usb3_video_eco	next_state	spare_c31_inv_2_0
usb3_video_eco	read_term	spare_c31_mux2_1_0
usb3_video_eco	read_driver	spare_c31_buf_4_0
usb3_video_eco	tie	spare_c31_tie_0
usb3_video_100	register	spare_c26_sdfrtp_1_6
usb3_video_100	inverter	spare_c26_nand2_1_0
usb3_video_100	event	spare_c26_a21oi_1_0
usb3_video_100	next_state	spare_c26_inv_2_0
usb3_video_100	read_term	spare_c26_mux2_1_0
usb3_video_100	read_driver	spare_c26_buf_4_0
usb3_video_100	tie	spare_c26_tie_0
