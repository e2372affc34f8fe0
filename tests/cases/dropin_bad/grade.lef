# grade abstract of a small made-up block, for the drop-in check's failing case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rb_slice
  FOREIGN rb_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 22 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.0041 0.084 5.028 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.012 0.084 6.036 ;
    END
  END rst_n
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.02 0.084 7.044 ;
    END
  END in_valid
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.98 0.084 2.004 ;
    END
  END in_data[1]
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END in_data[0]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.788 20 4.812 ;
    END
  END out_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.93 3.824 20 3.856 ;
    END
  END out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.728 0.531 3.272 9.469 ;
        RECT  8.128 0.531 8.672 9.469 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  5.428 0.531 5.972 9.469 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT  0.5 0.5 21.5 9.5 ;
        RECT  1 1 2 2 ;
  END
END rb_slice

END LIBRARY
