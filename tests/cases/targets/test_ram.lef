VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_ram
  FOREIGN test_ram 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 4.320 BY 8.640 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.008 0.024 1.032 ;
    END
  END clk
  PIN rd_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.160 0.024 2.184 ;
    END
  END rd_out
  PIN wd_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.216 0.024 3.240 ;
    END
  END wd_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 1.000 0.500 3.500 0.596 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 1.000 1.500 3.500 1.596 ;
    END
  END VSS
  OBS
    LAYER M1 ;
    RECT 0 0 4.320 8.640 ;
    LAYER M2 ;
    RECT 0 0 4.320 8.640 ;
    LAYER M3 ;
    RECT 0 0 4.320 8.640 ;
  END
END test_ram

END LIBRARY
