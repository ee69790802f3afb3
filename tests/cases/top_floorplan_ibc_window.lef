# Outline of the partition for the top floorplan test, as its abstract gives it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ibc_window
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200.232 BY 98.55 ;
END ibc_window

END LIBRARY
