VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_one INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_two BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_three NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- u_four DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
END COMPONENTS
END DESIGN
