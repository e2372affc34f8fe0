VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN monza_rb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36000 82000 ) ;
ROW ROW_column asap7sc7p5t 540 40000 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_strip_0 asap7sc7p5t 30540 74865 N DO 90 BY 1 STEP 54 0 ;
ROW ROW_strip_1 asap7sc7p5t 30540 64865 N DO 90 BY 1 STEP 54 0 ;
ROW ROW_strip_2 asap7sc7p5t 30540 55405 N DO 90 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_slice0 rb_slice + FIXED ( 10000 72000 ) N ;
    - u_slice1 rb_slice + FIXED ( 10000 62000 ) N ;
    - u_slice2 rb_slice + FIXED ( 10000 52000 ) N ;
    - u_slice3 rb_slice + FIXED ( 10000 42000 ) N ;
    - u_slice4 rb_slice + FIXED ( 10000 32000 ) N ;
    - u_slice5 rb_slice + FIXED ( 10000 22000 ) N ;
    - u_slice6 rb_slice + FIXED ( 10000 12000 ) N ;
    - u_slice7 rb_slice + FIXED ( 10000 2000 ) N ;
    - u_top_a SDFHx1_ASAP7_75t_L + PLACED ( 540 40000 ) N ;
    - u_top_b SDFHx1_ASAP7_75t_L + PLACED ( 1890 40000 ) N ;
    - u_top_c SDFHx1_ASAP7_75t_L + PLACED ( 3240 40000 ) N ;
    - u_top_d SDFHx1_ASAP7_75t_L + PLACED ( 4590 40000 ) N ;
    - u_top_e SDFHx1_ASAP7_75t_L + PLACED ( 5940 40000 ) N ;
    - u_top_f SDFHx1_ASAP7_75t_L + PLACED ( 7290 40000 ) N ;
    - u_top_g SDFHx1_ASAP7_75t_L + PLACED ( 540 40270 ) FS ;
    - u_top_h SDFHx1_ASAP7_75t_L + PLACED ( 1890 40270 ) FS ;
    - pe_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 34000 74865 ) N ;
    - pe_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 5000 64865 ) N ;
    - pe_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 34000 55405 ) N ;
    - pe_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 34000 45405 ) N ;
    - hold_3 BUFx2_ASAP7_75t_L + PLACED ( 5000 45405 ) N ;
    - tap_column TAPCELL_ASAP7_75t_L + FIXED ( 540 40000 ) N ;
    - tap_strip_0 TAPCELL_ASAP7_75t_L + FIXED ( 30540 74865 ) N ;
    - tap_strip_1 TAPCELL_ASAP7_75t_L + FIXED ( 30540 64865 ) N ;
END COMPONENTS
PINS 29 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 74000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 74500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 75000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 75500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65500 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 40000 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 40500 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 41000 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 41500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 76000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 76500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 77000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 77500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 71000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67500 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 42000 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 42500 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 43000 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 43500 ) N ;
    - pe0_desc_valid + NET pe0_desc_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 35958 75000 ) N ;
    - pe0_part_ready + NET pe0_part_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 35958 76000 ) N ;
    - pe1_desc_valid + NET pe1_desc_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 35958 65000 ) N ;
    - pe2_part_valid + NET pe2_part_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 35958 55000 ) N ;
    - pe3_part_valid + NET pe3_part_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 35958 45000 ) N ;
END PINS
NETS 47 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice0 scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( u_slice0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice2 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_top_a SI ) + USE SIGNAL ;
    - chain_a ( u_top_a QN ) ( u_top_b SI ) + USE SIGNAL ;
    - chain_b ( u_top_b QN ) ( u_top_c SI ) + USE SIGNAL ;
    - scan_out[32] ( u_top_c QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_top_d SI ) + USE SIGNAL ;
    - chain_d ( u_top_d QN ) ( u_top_e SI ) + USE SIGNAL ;
    - scan_out[33] ( u_top_e QN ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_top_f SI ) + USE SIGNAL ;
    - chain_f ( u_top_f QN ) ( u_top_g SI ) + USE SIGNAL ;
    - scan_out[34] ( u_top_g QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_top_h SI ) + USE SIGNAL ;
    - scan_out[35] ( u_top_h QN ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - pe0_desc_valid ( PIN pe0_desc_valid ) ( pe_buffer_0 Y ) + USE SIGNAL ;
    - pe0_desc_valid_slice ( u_slice0 pe_desc_valid ) ( pe_buffer_0 A ) + USE SIGNAL ;
    - pe0_part_ready ( PIN pe0_part_ready ) ( u_slice0 pe_part_ready ) + USE SIGNAL ;
    - pe1_desc_valid ( PIN pe1_desc_valid ) ( pe_buffer_1 Y ) + USE SIGNAL ;
    - pe1_desc_valid_slice ( u_slice1 pe_desc_valid ) ( pe_buffer_1 A ) + USE SIGNAL ;
    - pe2_part_valid ( PIN pe2_part_valid ) ( pe_buffer_2 A ) + USE SIGNAL ;
    - pe2_part_valid_slice ( pe_buffer_2 Y ) ( u_slice2 pe_part_valid ) + USE SIGNAL ;
    - pe3_part_valid ( PIN pe3_part_valid ) ( pe_buffer_3 A ) + USE SIGNAL ;
    - pe3_part_valid_held ( pe_buffer_3 Y ) ( hold_3 A ) + USE SIGNAL ;
    - pe3_part_valid_slice ( hold_3 Y ) ( u_slice3 pe_part_valid ) + USE SIGNAL ;
END NETS
END DESIGN
