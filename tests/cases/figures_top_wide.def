# ============================================================================
# figures_top_wide.def
# Top with wide channels and mostly SLVT cells
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_slice0 mrr_slice + FIXED ( 1104 9080 ) N ;
    - u_slice1 mrr_slice + FIXED ( 105456 9080 ) N ;
    - u_slice2 mrr_slice + FIXED ( 209808 9080 ) N ;
    - u_slice3 mrr_slice + FIXED ( 314160 9080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_buf2 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
