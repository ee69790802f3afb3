VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_sources_mesh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 1000 ) ( 20000 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 26250 1000 ) ( 26250 99000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 23125 1000 ) ( 23125 99000 ) ;
END SPECIALNETS
END DESIGN
