# -----------------------------------------------------------------------------
# vt_share_high.def : a slice of ten cells, four of them SLVT
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lme_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1944 0 ) N ;
    - cell_2 INVx2_ASAP7_75t_SL + PLACED ( 2808 0 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 3456 0 ) N ;
    - cell_4 NOR2xp33_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - cell_5 INVx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - cell_6 BUFx2_ASAP7_75t_R + PLACED ( 6048 0 ) N ;
    - cell_7 NAND2xp5_ASAP7_75t_L + PLACED ( 7128 0 ) N ;
    - cell_8 INVx2_ASAP7_75t_L + PLACED ( 7992 0 ) N ;
    - cell_9 BUFx2_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
END COMPONENTS
END DESIGN
