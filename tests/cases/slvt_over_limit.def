# Placed level with three SLVT cells in ten
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9000 1080 ) N ;
    - fill_1 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9500 1080 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - nor_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 7500 1080 ) N ;
    - inv_2 INVx2_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
END COMPONENTS
END DESIGN
