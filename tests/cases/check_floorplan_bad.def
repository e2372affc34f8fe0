VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147030 81000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2685 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2685 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 80190 N DO 2685 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_fifo\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 18540 540 ) W ;
    - g_fifo\[1\].u_ram.u_macro fakeregfile_64x64 + PLACED ( 18540 40000 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 40000 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_L + PLACED ( 61000 40000 ) N ;
    - u_flop_c SDFHx1_ASAP7_75t_L + PLACED ( 62000 40000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 2000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 41000 ) N ;
    - pe_desc_valid + NET pe_desc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
    - sp_valid + NET sp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 147030 40000 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer A ) + USE SIGNAL ;
    - chain_0 ( u_buffer Y ) ( u_flop_a SI ) + USE SIGNAL ;
    - chain_1 ( u_flop_a QN ) ( u_flop_b SI ) + USE SIGNAL ;
    - chain_2 ( u_flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - sp_valid ( PIN sp_valid ) ( u_flop_c D ) + ROUTED M8 ( 0 60000 ) ( 5000 * ) ;
END NETS
END DESIGN
