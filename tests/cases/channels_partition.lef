# Partition outline for the channel case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 58.320 BY 116.640 ;
END link_port

END LIBRARY
