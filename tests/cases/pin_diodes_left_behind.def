VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb3_video ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4816200 1204080 ) ;
COMPONENTS 3 ;
    - pin_diode_pix_tvalid sky130_fd_sc_hd__diode_2 + FIXED ( 10120 973760 ) FS ;
    - pin_diode_pix_tdata_0 sky130_fd_sc_hd__diode_2 + FIXED ( 23000 1191360 ) FS ;
    - pin_diode_pix_tdata_1 sky130_fd_sc_hd__diode_2 + PLACED ( 25300 1191360 ) FS ;
END COMPONENTS
PINS 5 ;
    - pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 20010 1203835 ) N ;
    - pix_tready + NET pix_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 21850 1203835 ) N ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 23690 1203835 ) N ;
    - pix_tdata[1] + NET pix_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 25530 1203835 ) N ;
    - lrx_valid + NET lrx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 4815800 392700 ) N ;
END PINS
NETS 5 ;
    - pix_tvalid ( PIN pix_tvalid ) ( pin_diode_pix_tvalid DIODE ) + USE SIGNAL ;
    - pix_tready ( PIN pix_tready ) + USE SIGNAL ;
    - pix_tdata[0] ( PIN pix_tdata[0] ) ( pin_diode_pix_tdata_0 DIODE ) + USE SIGNAL ;
    - pix_tdata[1] ( PIN pix_tdata[1] ) ( pin_diode_pix_tdata_1 DIODE ) + USE SIGNAL ;
    - lrx_valid ( PIN lrx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
