# ----------------------------------------------------------------------
# layout_top_wide.def
# Two partitions with a 20 um channel between them
# ----------------------------------------------------------------------

# The partitions abut the west and east core edges and stand 20 um apart,
# above one row of the strip.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178112 165000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3298 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_chan_0 chan_sched + FIXED ( 0 270 ) N ;
    - u_chan_1 chan_sched + FIXED ( 99056 270 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
