VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lps
  FOREIGN lps 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN seed_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.192 5.012 ;
    END
  END seed_valid
  PIN seed_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.192 6.012 ;
    END
  END seed_first
  PIN seed_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.988 0.192 7.012 ;
    END
  END seed_ready
  PIN seed_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.988 0.192 8.012 ;
    END
  END seed_data[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.988 0.192 11.012 ;
    END
  END rst_n
  PIN dec_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.988 0.192 13.012 ;
    END
  END dec_error
  PIN dec_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.988 0.192 15.012 ;
    END
  END dec_ready
  PIN dec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.988 0.192 16.012 ;
    END
  END dec_valid
  PIN dec_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.988 0.192 17.012 ;
    END
  END dec_first
  PIN dec_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.988 0.192 18.012 ;
    END
  END dec_data[0]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 29.808 5.012 30 ;
    END
  END smp_data[0]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.988 29.808 19.012 30 ;
    END
  END smp_valid
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 29.808 20.012 30 ;
    END
  END smp_ready
  PIN smp_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.988 29.808 21.012 30 ;
    END
  END smp_first
  PIN smp_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.988 29.808 22.012 30 ;
    END
  END smp_frame[0]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.808 2.988 40 3.012 ;
    END
  END clk_core
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.808 9.988 40 10.012 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.808 10.988 40 11.012 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.808 11.988 40 12.012 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10 2 11.6 28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20 2 21.6 28 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 30 ;
    LAYER M2 ;
     RECT  0 0 40 30 ;
    LAYER M3 ;
     RECT  0 0 40 30 ;
    LAYER M4 ;
     RECT  0 0 40 30 ;
    LAYER M5 ;
     RECT  0 0 40 30 ;
    LAYER M6 ;
     RECT  0 0 40 30 ;
    LAYER M7 ;
     RECT  0 0 40 30 ;
    LAYER M8 ;
     RECT  0 0 40 30 ;
    LAYER M9 ;
     RECT  0 0 40 30 ;
  END
END lps
END LIBRARY
