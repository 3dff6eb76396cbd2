VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb3_video ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3719100 1204080 ) ;
ROW ROW_0 unithd 10120 19040 N DO 8041 BY 1 STEP 460 0 ;
ROW ROW_431 unithd 10120 1191360 FS DO 8041 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_bank0.u_sram_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 200100 19040 ) FS ;
    - u_bank0.u_sram_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 200100 777540 ) N ;
    - u_bank1.u_sram_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 963240 19040 ) FS ;
    - u_bank1.u_sram_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 963240 777540 ) N ;
    - u_bank2.u_sram_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1726380 19040 ) FS ;
    - u_bank2.u_sram_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1726380 777540 ) N ;
    - u_bank3.u_sram_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2489520 19040 ) FS ;
    - u_bank3.u_sram_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2489520 777540 ) N ;
END COMPONENTS
PINS 5 ;
    - pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 974100 ) N ;
    - ltx_valid + NET ltx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3718700 604860 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1685210 245 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 3196310 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 23690 245 ) N ;
END PINS
END DESIGN
