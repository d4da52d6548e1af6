# Usage test case, worked by hand.
#
# Gcells are 2 um square, 10 columns by 8 rows. Every layer is 0.1 um wide at 0.1 um
# spacing, so a shape blocks a track that passes within 150 DBU of it, at each gcell
# line that also lies within 150 DBU of it. M2 to M5 have 4 tracks a gcell, M6 and M7
# have 2. The macros block M1 to M4, the M5 strap blocks track x 10250, the M6 strap
# y 6500, the M7 strap x 9500, the M2 rail y 4250 at x 4000 to 14000 and the M4 pad of
# via45 y 4250 at x 10000.
#
# Whole die capacity, tracks times gcell lines less blocked points:
#   M2  32 x 9 - 12 (west macro) - 36 (east macros) - 6 (rail)  = 234
#   M3  40 x 7 - 8 (west macro) - 40 (east macros)              = 232
#   M4  32 x 9 - 12 - 36 - 1 (via45)                            = 239
#   M5  40 x 7 - 7                                              = 273
#   M6  16 x 9 - 9                                              = 135
#   M7  20 x 7 - 7                                              = 133
# East column cut at x 18000: M2 and M4 keep 1 track in row 1, 2 in row 7 and 3 + 4
# in the gap rows 4 and 5; M6 keeps 2 a row but 1 in row 3.
# Channel cut at y 8000 over columns 2 to 7: M3 24, M5 23, M7 11.
# Seam box of u_bank2 (columns 6 and 7, rows 2 and 3): M2 7, M3 8, M4 8, M5 8, M6 3, M7 4.
# The demand of each net is counted in good.guide.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usage_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
TRACKS X 250 DO 40 STEP 500 LAYER M1 ;
TRACKS Y 250 DO 32 STEP 500 LAYER M2 ;
TRACKS X 250 DO 40 STEP 500 LAYER M2 ;
TRACKS Y 250 DO 32 STEP 500 LAYER M2 ;
TRACKS X 250 DO 40 STEP 500 LAYER M3 ;
TRACKS Y 250 DO 32 STEP 500 LAYER M4 ;
TRACKS X 250 DO 40 STEP 500 LAYER M5 ;
TRACKS Y 500 DO 16 STEP 1000 LAYER M6 ;
TRACKS X 500 DO 20 STEP 1000 LAYER M7 ;
GCELLGRID X 0 DO 10 STEP 2000 ;
GCELLGRID Y 0 DO 8 STEP 2000 ;
VIAS 2 ;
    - via45 + RECT M4 ( -300 -50 ) ( 300 50 ) + RECT V4 ( -50 -50 ) ( 50 50 ) + RECT M5 ( -100 -100 ) ( 100 100 ) ;
    - via67 + VIARULE M7_M6 + CUTSIZE 100 100 + LAYERS M6 V6 M7 + CUTSPACING 100 100 + ENCLOSURE 50 50 50 50 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 5 ;
    - u_west.u_macro testram + FIXED ( 0 6500 ) FN ;
    - u_bank2.u_sram_lo.u_macro testram + FIXED ( 16000 2500 ) FS ;
    - u_bank2.u_sram_hi.u_macro testram + FIXED ( 16000 5600 ) N ;
    - u_spare.u_macro testram + FIXED ( 16000 12100 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 8000 8000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 200 + SHAPE STRIPE ( 10250 0 ) ( * 16000 )
      NEW M2 100 + SHAPE FOLLOWPIN ( 4000 4250 ) ( 14000 * )
      NEW M5 0 + SHAPE STRIPE ( 10250 4250 ) via45 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 400 + SHAPE STRIPE ( 0 6500 ) ( 20000 * )
      NEW M7 200 + SHAPE STRIPE ( 9500 0 ) ( * 16000 )
      NEW M6 0 + SHAPE STRIPE ( 9500 6500 ) via67 ;
END SPECIALNETS
END DESIGN
