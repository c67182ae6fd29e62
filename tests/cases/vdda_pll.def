# PLL with its VDDA bump pins drawn straight over its own pins, as the top's floorplan draws them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdda_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 400000 170000 ) ( 460000 250000 ) ;
COMPONENTS 1 ;
    - u_pll core_pll + FIXED ( 415000 186000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -22000 ) ( 800 22000 )
        + LAYER M9 ( 15200 -22000 ) ( 16800 22000 )
        + FIXED ( 423116 210000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDDA ( PIN VDDA ) ( u_pll VDDA ) + USE POWER ;
END SPECIALNETS
END DESIGN
