# Reduced abstract: every port, a size and obstructions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lancelet
  FOREIGN lancelet 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.084 10.024 ;
    END
  END clk_core
  PIN dac_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 0 30.024 0.084 ;
    END
  END dac_i[0]
  PIN dac_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32 0 32.024 0.084 ;
    END
  END dac_i[1]
  PIN dac_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34 0 34.024 0.084 ;
    END
  END dac_i[2]
  PIN dac_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 0 36.024 0.084 ;
    END
  END dac_i[3]
  PIN mark_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20 0 20.024 0.084 ;
    END
  END mark_start
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.084 12.024 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14 0.084 14.024 ;
    END
  END scan_en
  PIN trig_profile[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.084 20.024 ;
    END
  END trig_profile[0]
  PIN trig_profile[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22 0.084 22.024 ;
    END
  END trig_profile[1]
  PIN trig_profile[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.084 24.024 ;
    END
  END trig_profile[2]
  OBS
    LAYER M1 ;
     RECT  0 0 60 40 ;
    LAYER M2 ;
     RECT  0 0 60 40 ;
    LAYER M3 ;
     RECT  0 0 60 40 ;
    LAYER M4 ;
     RECT  0 0 60 40 ;
    LAYER M5 ;
     RECT  0 0 60 40 ;
    LAYER M6 ;
     RECT  0 0 60 40 ;
    LAYER M7 ;
     RECT  0 0 60 40 ;
  END
END lancelet
END LIBRARY
