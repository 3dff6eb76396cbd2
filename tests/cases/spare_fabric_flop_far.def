VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb3_video ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - spare_c00_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 20240 10880 ) N ;
    - spare_c00_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 23000 10880 ) N ;
    - u_ahb_registers.irq_status\[3\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 173000 10880 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk_fabric ( PIN clk_fabric ) ( spare_c00_sdfrtp_1_0 CLK ) ( u_ahb_registers.irq_status\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_c00_sdfrtp_1_0 SCE ) ( u_ahb_registers.irq_status\[3\]$_DFF_PP0_ SCE ) ;
    - spare_c00_tie_0_low ( spare_c00_tie_0 LO ) ( spare_c00_sdfrtp_1_0 D ) ;
    - spare_c00_tie_0_high ( spare_c00_tie_0 HI ) ( spare_c00_sdfrtp_1_0 RESET_B ) ;
END NETS
END DESIGN
