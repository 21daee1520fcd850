# ----------------------------------------------------------------------
# top_views_cut.lef
# Top LEF that ends inside a pin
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
