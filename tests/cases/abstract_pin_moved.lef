# ----------------------------------------------------------------------------
# abstract_pin_moved.lef
# The hole case with the clk_reg pin moved one track
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hole
  FOREIGN hole 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.084 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.048 0 4.072 0.084 ;
    END
  END clk_reg
  PIN ha0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.084 2.024 ;
    END
  END ha0_valid
  PIN ha1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4 0.084 4.024 ;
    END
  END ha1_valid
  PIN mig_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6 0.084 6.024 ;
    END
  END mig_valid
  PIN reg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 2 20 2.024 ;
    END
  END reg_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4 20 4.024 ;
    END
  END rst_n
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 6 20 6.024 ;
    END
  END scan_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5 1 5.4 19 ;
        RECT  15 1 15.4 19 ;
      LAYER M8 ;
        RECT  1 5 19 5.4 ;
        RECT  1 15 19 15.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.6 1 6 19 ;
        RECT  15.6 1 16 19 ;
      LAYER M8 ;
        RECT  1 5.6 19 6 ;
        RECT  1 15.6 19 16 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 20 ;
    LAYER M2 ;
     RECT  0 0 20 20 ;
    LAYER M3 ;
     RECT  0 0 20 9 ;
     RECT  0 10 20 20 ;
     RECT  0 9 9 10 ;
     RECT  10 9 20 10 ;
    LAYER M4 ;
     RECT  0.132 0 19.868 20 ;
     RECT  0 0 0.132 1.952 ;
     RECT  0 2.072 0.132 3.952 ;
     RECT  0 4.072 0.132 5.952 ;
     RECT  0 6.072 0.132 20 ;
     RECT  19.868 0 20 1.952 ;
     RECT  19.868 2.072 20 3.952 ;
     RECT  19.868 4.072 20 5.952 ;
     RECT  19.868 6.072 20 20 ;
    LAYER M5 ;
     RECT  0 0.132 20 20 ;
     RECT  0 0 1.952 0.132 ;
     RECT  2.072 0 3.952 0.132 ;
     RECT  4.072 0 20 0.132 ;
    LAYER M6 ;
     RECT  0 0 20 20 ;
    LAYER M7 ;
     RECT  0 0 20 20 ;
    LAYER M8 ;
     RECT  1 5 19 6 ;
     RECT  1 15 19 16 ;
    LAYER M9 ;
     RECT  5 1 6 19 ;
     RECT  15 1 16 19 ;
  END
END hole

END LIBRARY
