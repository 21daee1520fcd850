# ----------------------------------------------------------------------
# mcs_top.def
# Routed top pins excerpt, release 1.1
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 714636 220320 ) ;

PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + LAYER M7 ( -272 -220304 ) ( 272 -220272 )
        + LAYER M7 ( -272 -220304 ) ( 272 16 )
        + FIXED ( 708382 220304 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + LAYER M7 ( -272 -220304 ) ( 272 -220272 )
        + LAYER M7 ( -272 -220304 ) ( 272 16 )
        + FIXED ( 707710 220304 ) N ;
    - mc_clk + NET mc_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 356796 42 ) N ;
    - mc_rst_n + NET mc_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7980 ) N ;
    - noc_clk + NET noc_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 357804 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2988 ) N ;
    - cmd_col_valid[0] + NET cmd_col_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26268 42 ) N ;
    - cpl_valid[0] + NET cpl_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15948 42 ) N ;
    - cpl_valid[1] + NET cpl_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18348 42 ) N ;
    - desc_ready[0] + NET desc_ready[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43548 42 ) N ;
    - desc_valid[0] + NET desc_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43308 42 ) N ;
END PINS

END DESIGN
