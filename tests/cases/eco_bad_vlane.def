VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 324 0 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 648 0 ) FS ;
    - _001_ INVx1_ASAP7_75t_SL + PLACED ( 972 0 ) FS ;
    - _002_ INVx1_ASAP7_75t_SL + PLACED ( 1134 0 ) FS ;
    - _003_ INVx1_ASAP7_75t_SL + PLACED ( 1296 0 ) FS ;
    - _004_ NAND2x1_ASAP7_75t_L + PLACED ( 1458 0 ) FS ;
    - _005_ NAND2x1_ASAP7_75t_L + PLACED ( 1728 0 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 1998 0 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2106 0 ) FS ;
END COMPONENTS
END DESIGN
