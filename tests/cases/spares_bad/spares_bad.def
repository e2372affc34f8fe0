VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 50 ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 4000 5130 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 4324 5130 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 4648 5130 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 4972 5130 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5296 5130 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + FIXED ( 5458 5130 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 5620 5130 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 6160 5130 ) N ;
    - spare_0_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 6700 5130 ) N ;
    - spare_0_buf BUFx4_ASAP7_75t_L + FIXED ( 7294 5130 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 7564 5130 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + FIXED ( 8914 5130 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 9076 5130 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 14000 5130 ) N ;
    - spare_1_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 14324 5130 ) N ;
    - spare_1_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 14648 5130 ) N ;
    - spare_1_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 14972 5130 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_L + FIXED ( 15296 5130 ) N ;
    - spare_1_inv_1 INVx1_ASAP7_75t_L + FIXED ( 15458 5130 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 15620 5130 ) N ;
    - spare_1_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 16160 5130 ) N ;
    - spare_1_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 16700 5130 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_L + FIXED ( 17294 5130 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 17564 5130 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_L + FIXED ( 18914 5130 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 19076 5130 ) N ;
    - spare_1_nand3 NAND3x1_ASAP7_75t_L + FIXED ( 19238 5130 ) N ;
    - spare_2_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 4000 15120 ) N ;
    - spare_2_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 4324 15120 ) N ;
    - spare_2_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 4648 15120 ) N ;
    - spare_2_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 4972 15120 ) N ;
    - spare_2_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5296 15120 ) N ;
    - spare_2_inv_1 INVx1_ASAP7_75t_L + FIXED ( 5458 15120 ) N ;
    - spare_2_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 5620 15120 ) N ;
    - spare_2_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 6160 15120 ) N ;
    - spare_2_buf BUFx2_ASAP7_75t_L + FIXED ( 6700 15120 ) N ;
    - spare_2_flop SDFHx1_ASAP7_75t_L + PLACED ( 6970 15120 ) N ;
    - spare_2_tielo TIELOx1_ASAP7_75t_L + FIXED ( 8320 15120 ) N ;
    - spare_2_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 8482 15120 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 12000 12960 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1000 10260 ) N ;
    - scan_port_buffer_scan_in_0_ BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - scan_port_buffer_scan_out_0_ BUFx2_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 10260 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 12000 10260 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 8000 10260 ) N ;
    - se_inv INVx1_ASAP7_75t_L + PLACED ( 6000 12960 ) N ;
    - far_and AND2x2_ASAP7_75t_L + PLACED ( 50000 27000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 55000 540 ) N ;
    - FILLER_0 DECAPx1_ASAP7_75t_L + PLACED ( 56000 540 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 21 ;
    - spare_0_low ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 ) ( spare_0_buf A ) ( spare_0_flop D ) ( spare_0_tielo L ) + USE SIGNAL ;
    - spare_0_high ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_tiehi H ) + USE SIGNAL ;
    - spare_1_low ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_oai22 A1 ) ( spare_1_oai22 A2 ) ( spare_1_oai22 B1 ) ( spare_1_oai22 B2 ) ( spare_1_buf A ) ( spare_1_flop D ) ( spare_2_inv_1 A ) ( spare_1_tielo L ) + USE SIGNAL ;
    - spare_1_high ( spare_1_nand2_0 A ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) ( spare_1_tiehi H ) + USE SIGNAL ;
    - spare_2_low ( spare_2_nor2_0 A ) ( spare_2_nor2_0 B ) ( spare_2_nor2_1 A ) ( spare_2_nor2_1 B ) ( spare_2_inv_0 A ) ( spare_2_oai22 A1 ) ( spare_2_oai22 A2 ) ( spare_2_oai22 B1 ) ( spare_2_oai22 B2 ) ( spare_2_buf A ) ( spare_2_flop D ) ( spare_2_tielo L ) + USE SIGNAL ;
    - spare_2_high ( spare_2_nand2_0 A ) ( spare_2_nand2_0 B ) ( spare_2_nand2_1 A ) ( spare_2_nand2_1 B ) ( spare_2_aoi22 A1 ) ( spare_2_aoi22 A2 ) ( spare_2_aoi22 B1 ) ( spare_2_aoi22 B2 ) ( spare_2_tiehi H ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( spare_1_flop CLK ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( f0 CLK ) ( f1 CLK ) ( spare_0_flop CLK ) ( spare_2_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input1 A ) ( se_inv A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( f0 SE ) ( f1 SE ) ( spare_0_flop SE ) ( spare_1_flop SE ) + USE SIGNAL ;
    - se_inverted ( se_inv Y ) ( spare_2_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_port_buffer_scan_in_0_ A ) + USE SIGNAL ;
    - scan_in_0__scan ( scan_port_buffer_scan_in_0_ Y ) ( f0 SI ) + USE SIGNAL ;
    - f0_qn ( f0 QN ) ( hold1 A ) ( far_and A ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - hold_net1 ( hold1 Y ) ( spare_0_flop SI ) + USE SIGNAL ;
    - spare_0_flop_scan_qn ( spare_0_flop QN ) ( f1 SI ) + USE SIGNAL ;
    - f1_qn ( f1 QN ) ( spare_1_flop SI ) ( f0 D ) ( scan_port_buffer_scan_out_0_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_port_buffer_scan_out_0_ Y ) + USE SIGNAL ;
    - x_stray ( spare_0_xor2 Y ) ( f1 D ) + USE SIGNAL ;
    - eco_fix_y ( spare_0_nand2_0 Y ) ( far_and B ) + USE SIGNAL ;
    - n_logic ( far_and Y ) ( spare_1_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
