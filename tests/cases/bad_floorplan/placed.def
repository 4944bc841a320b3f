VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204000 124000 ) ;
COMPONENTS 14 ;
    - tap_low TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_high TAPCELL_ASAP7_75t_R + FIXED ( 201000 121570 ) N ;
    - u_gather.g_layer\[0\].g_half\[0\].u_buffer.u_macro fakeram7_256x256 + FIXED ( 40000 37840 ) N ;
    - u_gather.g_layer\[0\].g_half\[1\].u_buffer.u_macro fakeram7_256x256 + FIXED ( 80000 37840 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 74000 60000 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - lost SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_core_occ.u_source_gate.u_cell ICGx2_ASAP7_75t_SL + PLACED ( 100000 2160 ) N ;
    - spare_m00_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 10000 10000 ) N ;
    - spare_m00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 10162 10000 ) N ;
    - spare_m00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 10486 10000 ) N ;
    - spare_m00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 12000 10000 ) N ;
    - spare_m00_buf_1 BUFx2_ASAP7_75t_L + FIXED ( 11026 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - fh_tvalid + NET fh_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 204000 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 102000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 101000 0 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - link ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_occ.u_source_gate.u_cell SE ) + USE SIGNAL ;
    - scan_out[0] ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_m00_tielo ( spare_m00_tielo_1 L ) ( spare_m00_nand2_1 A ) ( spare_m00_inv_1 A ) ( spare_m00_nor2_1 A )
      ( spare_m00_nor2_1 B ) ( spare_m00_buf_1 A ) + USE SIGNAL ;
    - stray ( spare_m00_inv_1 Y ) ( spare_m00_nand2_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
