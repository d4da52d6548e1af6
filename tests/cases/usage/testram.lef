VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO testram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 3.000 ;
  SYMMETRY X Y ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.200 0.100 0.300 ;
    END
  END rd_out[0]
  OBS
    LAYER M1 ;
    RECT 0 0 4.000 3.000 ;
    LAYER M2 ;
    RECT 0 0 4.000 3.000 ;
    LAYER M3 ;
    RECT 0 0 4.000 3.000 ;
    LAYER M4 ;
    RECT 0 0 4.000 3.000 ;
  END
END testram

END LIBRARY
