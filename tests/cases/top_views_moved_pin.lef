# ----------------------------------------------------------------------
# top_views_moved_pin.lef
# cpl_valid[1] one track east of its routed place
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mcs_top
  FOREIGN mcs_top 0 0 ;
  CLASS BLOCK ;
  SIZE 714.636 BY 220.32 ;
  PIN mc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  356.784 0 356.808 0.084 ;
    END
  END mc_clk
  PIN mc_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.968 0.084 7.992 ;
    END
  END mc_rst_n
  PIN noc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  357.792 0 357.816 0.084 ;
    END
  END noc_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.976 0.084 3 ;
    END
  END scan_en
  PIN cmd_col_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.256 0 26.28 0.084 ;
    END
  END cmd_col_valid[0]
  PIN cpl_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.936 0 15.96 0.084 ;
    END
  END cpl_valid[0]
  PIN cpl_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 0 18.6 0.084 ;
    END
  END cpl_valid[1]
  PIN desc_ready[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.084 ;
    END
  END desc_ready[0]
  PIN desc_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.296 0 43.32 0.084 ;
    END
  END desc_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  708.11 220.288 708.654 220.32 ;
        RECT  708.11 0 708.654 0.032 ;
        RECT  708.11 0 708.654 220.32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  707.438 220.288 707.982 220.32 ;
        RECT  707.438 0 707.982 0.032 ;
        RECT  707.438 0 707.982 220.32 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 714.636 220.32 ;
  END
END mcs_top
END LIBRARY
