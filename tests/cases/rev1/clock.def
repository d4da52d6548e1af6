# ==============================================================================
# clock.def
# The base with the clock root, a net marked USE SIGNAL, one track east, hand-written
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spree_oc_w32 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 3000 ) ;
ROW ROW_1 asap7sc7p5t 540 1080 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1350 FS DO 30 BY 1 STEP 54 0 ;
TRACKS X 12 DO 83 STEP 36 LAYER M3 ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 4 ;
    - clkbuf_0_clk_core BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - clkbuf_1_0_clk_core BUFx2_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_inv INVx2_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 1512 2930 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 1800 2930 ) S ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 2088 2930 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 2160 * ) ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE SIGNAL
      + ROUTED M5 ( 1548 2930 ) ( * 1188 )
      NEW M4 ( 1188 1188 ) ( 1512 * )
      NEW M4 ( 1512 1188 ) VIA45
      NEW M3 ( 1188 1188 ) VIA34 ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( clkbuf_1_0_clk_core A ) + USE CLOCK
      + ROUTED M2 ( 1296 1215 ) ( 1450 * ) ;
    - clknet_1_0_clk_core ( clkbuf_1_0_clk_core Y ) ( u_reg CLK )
      + ROUTED M2 ( 1620 1215 ) ( 1700 * )
      NEW M2 ( 1700 1215 ) ( * 1480 ) ;
    - data_in ( PIN data_in ) ( u_inv A ) + USE SIGNAL
      + ROUTED M3 ( 1800 2930 ) ( * 1400 )
      NEW M3 ( 1152 1400 ) ( 1800 * )
      NEW M2 ( 1152 1400 ) VIA23_1_3_36_36 ;
    - inverted ( u_inv Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1242 1420 ) ( 1710 * ) ;
    - data_out ( u_reg QN ) ( PIN data_out ) + USE SIGNAL
      + ROUTED M3 ( 2088 1440 ) ( * 2930 ) ;
END NETS
END DESIGN
