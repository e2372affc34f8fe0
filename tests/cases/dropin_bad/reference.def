# reference layout of a small made-up block, for the drop-in check's failing case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_1_1 asap7sc7p5t 540 810 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 540 1080 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 540 ) N ;
    - u_ram0 fakeregfile_64x64 + FIXED ( 1000 500 ) N ;
    - u_in_buf BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 702 4050 ) FS ;
    - u_ram1 fakeregfile_128x64
      + FIXED ( 10000 500 ) FN ;
    - u_out_q DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 4590 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -4469 ) ( 272 4469 )
        + LAYER M7 ( 5128 -4469 ) ( 5672 4469 )
        + FIXED ( 3000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -4469 ) ( 272 4469 )
        + FIXED ( 5700 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5016 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + FIXED ( 42 6024 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4008 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3000 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1992 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 19965 4800 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 19965 3840 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_out_q CLK ) + USE CLOCK ;
    - in_valid ( PIN in_valid ) ( u_in_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
