# PLL whose VDDA bump sits 20 um north of its pins, fed over long straps and few cuts
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdda_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 400000 220000 ) ( 460000 310000 ) ;
VIAS 1 ;
    - via8_9_case + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 + ENCLOSURE 0 68 11 20 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 1 ;
    - u_pll core_pll + FIXED ( 416138 233280 ) N ;
END COMPONENTS
PINS 1 ;
    - VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 432254 300000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDDA ( PIN VDDA ) ( u_pll VDDA ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 424254 279280 ) ( 424254 300800 )
      NEW M9 1600 + SHAPE STRIPE ( 440254 279280 ) ( 440254 300800 )
      NEW M8 1600 + SHAPE STRIPE ( 423454 300000 ) ( 441054 300000 )
      NEW M8 0 + SHAPE STRIPE ( 424254 300000 ) via8_9_case
      NEW M8 0 + SHAPE STRIPE ( 440254 300000 ) via8_9_case
      NEW M8 0 + SHAPE STRIPE ( 432254 300000 ) via8_9_case ;
END SPECIALNETS
END DESIGN
