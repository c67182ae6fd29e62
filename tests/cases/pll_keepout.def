# PLL with a cell in its halo, a core strap and a stray signal wire over it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pll_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 380000 160000 ) ( 455868 251370 ) ;
COMPONENTS 3 ;
    - u_pll core_pll + FIXED ( 415868 187380 ) N ;
    - buf_inside BUFx2_ASAP7_75t_R + PLACED ( 412000 199800 ) N ;
    - buf_outside BUFx2_ASAP7_75t_R + PLACED ( 400000 209790 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 430000 170000 ) ( 430000 245000 ) ;
    - VDDA ( * VDDA ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 423984 189380 ) ( 423984 233380 ) ;
END SPECIALNETS
NETS 2 ;
    - pll_lock ( u_pll lock ) ( buf_outside A ) + USE SIGNAL
      + ROUTED M4 ( 400100 209952 ) ( 416000 * ) ;
    - stray ( buf_inside Y ) ( buf_outside B ) + USE SIGNAL
      + ROUTED M5 ( 420000 170000 ) ( * 240000 ) ;
END NETS
END DESIGN
