# Clamp check test partition, written by clamp_variants.py: three outputs on the west, north and east
# edges, one input, the supplies and an obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ibc_window
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 20 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.016 19.916 20.04 20 ;
    END
  END in_a
  PIN out_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 16.988 0.084 17.012 ;
    END
  END out_a
  PIN out_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.488 19.916 7.512 20 ;
    END
  END out_b
  PIN out_c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.916 3.988 30 4.012 ;
    END
  END out_c
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1 9 29 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1 11 29 12 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 30 20 ;
  END
END ibc_window

END LIBRARY
