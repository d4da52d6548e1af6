# Planted case for make check-outline-cases: reference.def with pin a_in moved
# 0.128 um north on the west edge. The check must fail it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_macro fakeram7_64x256 + FIXED ( 20000 5000 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2106 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 30128 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 30000 59966 ) N ;
END PINS
END DESIGN
