# ==============================================================================
# spree_oc_case.lef
# Base of the view comparison cases, hand-written
# ==============================================================================

# generated-by: router 1.0 source=0123456789ab
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO spree_oc_case
  FOREIGN spree_oc_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 8.64 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.16 0.07 2.184 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.024 0.07 3.048 ;
    END
  END a[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.4 8.57 5.424 8.64 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.73 4.32 10.8 4.344 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.08 0.54 1.224 8.1 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  2.16 0.54 2.304 8.1 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M2 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M3 ;
     RECT  0 0 10.8 8.64 ;
  END
END spree_oc_case
END LIBRARY
