VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chan_sched
  FOREIGN chan_sched 0 0 ;
  CLASS BLOCK ;
  SIZE 79.056 BY 157.14 ;
  PIN mc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 0 39.672 0.084 ;
    END
  END mc_clk
  OBS
    LAYER M1 ;
      RECT  0 0 79.056 157.14 ;
    LAYER M5 ;
      RECT  0 0.2 79.056 157.14 ;
  END
END chan_sched

END LIBRARY
