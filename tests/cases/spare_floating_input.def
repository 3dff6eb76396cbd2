VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb3_video ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - spare_c00_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 20240 10880 ) N ;
    - spare_c00_nand2_1_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 23000 10880 ) N ;
    - u_line_writer.skid_count sky130_fd_sc_hd__inv_1 + PLACED ( 120060 10880 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_c00_tie_0_low ( spare_c00_tie_0 LO ) ( spare_c00_nand2_1_0 A ) ;
END NETS
END DESIGN
