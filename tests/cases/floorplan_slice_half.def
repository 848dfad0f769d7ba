# ============================================================================
# floorplan_slice_half.def
# Slice rows filled to half the utilisation target
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_gate0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - u_gate2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - u_gate3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - u_gate4 ICGx8DC_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - u_gate5 ICGx8DC_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - u_gate6 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_gate7 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
    - u_gate8 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - u_gate9 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1350 ) FS ;
    - u_gate10 ICGx8DC_ASAP7_75t_R + PLACED ( 11448 1350 ) FS ;
    - u_gate11 ICGx8DC_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
    - u_gate12 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_gate13 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1620 ) N ;
    - u_gate14 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - u_gate15 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1620 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 9180 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
