# ----------------------------------------------------------------------
# ci_outside_core.def
# Placed block with a cell beyond its core
# ----------------------------------------------------------------------

# inv_1 lies in the margin between the core and the die's edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chan_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 3000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 9200 2300 ) N ;
END COMPONENTS
END DESIGN
