VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb3_video ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4816200 1204080 ) ;
PINS 5 ;
    - pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 20010 1203835 ) N ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 23690 1203835 ) N ;
    - pix_tdata[1] + NET pix_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1025530 1203835 ) N ;
    - ltx_valid + NET ltx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4815800 652040 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 20470 245 ) N ;
END PINS
END DESIGN
