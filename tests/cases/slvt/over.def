# Planted case for make check-slvt-cases: tests/cases/eco/clean.def with the AOI
# swapped for its SLVT twin, so that 2 of 3 cells are SLVT. The check must fail it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - u_aoi AOI21xp5_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 2106 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 2322 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10800 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 3240 ) ( 10800 * )
      NEW M5 120 + SHAPE STRIPE ( 2700 0 ) ( * 5400 )
      NEW M5 0 + SHAPE STRIPE ( 2700 1080 ) VIA45_1_2_58_58
      NEW M5 0 + SHAPE STRIPE ( 2700 3240 ) VIA45_1_2_58_58 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10800 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 4320 ) ( 10800 * )
      NEW M5 120 + SHAPE STRIPE ( 6300 0 ) ( * 5400 )
      NEW M5 0 + SHAPE STRIPE ( 6300 2160 ) VIA45_1_2_58_58
      NEW M5 0 + SHAPE STRIPE ( 6300 4320 ) VIA45_1_2_58_58 ;
END SPECIALNETS
END DESIGN
