# ============================================================================
# mini.lef : bank, SRAM and logic views of the small layout
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mini_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 15.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.500 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0.000 5.012 0.500 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.988 0.000 15.012 0.500 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 20.000 15.000 ;
    LAYER M4 ;
      RECT 0 0 20.000 15.000 ;
    LAYER M5 ;
      RECT 0 0.8 20.000 15.000 ;
  END
END mini_bank

MACRO mini_sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 6.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.024 5.024 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 4.000 6.000 ;
    LAYER M4 ;
      RECT 0 0 4.000 6.000 ;
  END
END mini_sram

MACRO mini_logic
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 5.400 BY 2.700 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.100 0.100 0.200 0.200 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.300 0.100 0.400 0.200 ;
    END
  END Y
END mini_logic

END LIBRARY
