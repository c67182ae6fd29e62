# Three partitions in a row, the second channel 14 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 3 ;
    - u_port_xp link_port + FIXED ( 0 0 ) N ;
    - u_port_xn link_port + FIXED ( 64314 0 ) N ;
    - u_port_yp link_port + FIXED ( 136634 0 ) N ;
END COMPONENTS
END DESIGN
