# ============================================================================
# cell_classes_unknown.def
# Slice cells under a name no flow step gives
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - loose_buf0 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
