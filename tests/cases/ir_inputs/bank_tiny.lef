# Test case of scripts/ir_spread.py: a bank abstract with one strap a rail
VERSION 5.8 ;
MACRO bank_tiny
  CLASS BLOCK ;
  SIZE 20.0 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.000 0.000 2.120 10.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  2.192 0.000 2.312 10.800 ;
    END
  END VSS
  PIN d
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT  10.000 0.000 10.024 10.800 ;
    END
  END d
END bank_tiny
END LIBRARY
