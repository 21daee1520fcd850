# ----------------------------------------------------------------------
# ci_floating_supply.def
# Placed block with a floating supply pin and rail
# ----------------------------------------------------------------------

# The VDD pin of inv_1 is on no net, and the VDD rail on M1 has no via up
# to the M5 strap that holds the VDD port.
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
COMPONENTS 2 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 6000 540 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -500 ) ( 60 500 )
        + FIXED ( 3000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -500 ) ( 60 500 )
        + FIXED ( 7000 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( inv_0 VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 9180 540 )
      NEW M5 120 + SHAPE STRIPE ( 3000 1500 ) ( 3000 2500 ) ;
    - VSS ( PIN VSS ) ( inv_0 VSS ) ( inv_1 VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 7000 1500 ) ( 7000 2500 ) ;
END SPECIALNETS
END DESIGN
