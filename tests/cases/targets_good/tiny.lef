# ============================================================================
# tiny.lef : cells, RAM and bank of the target check cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

# RAM LEFs declare properties with lines that begin with MACRO
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
  MACRO depth INTEGER ;
END PROPERTYDEFINITIONS

SITE tiny_site
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  SYMMETRY Y ;
END tiny_site

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

MACRO INVx1_TINY_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE tiny_site ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.2 0.2 0.8 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.8 0.2 0.9 0.8 ;
    END
  END Y
END INVx1_TINY_R

MACRO INVx1_TINY_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE tiny_site ;
END INVx1_TINY_SL

MACRO SDFx1_TINY_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.0 BY 1.0 ;
  SITE tiny_site ;
END SDFx1_TINY_R

MACRO HB1x1_TINY_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE tiny_site ;
END HB1x1_TINY_R

MACRO BUFx2_TINY_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE tiny_site ;
END BUFx2_TINY_SL

MACRO TIELO_TINY_R
  CLASS CORE TIELOW ;
  ORIGIN 0 0 ;
  SIZE 0.5 BY 1.0 ;
  SITE tiny_site ;
END TIELO_TINY_R

# ----------------------------------------------------------------------------
# Taps, fillers and decaps
# ----------------------------------------------------------------------------

MACRO TAPCELL_TINY_R
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.5 BY 1.0 ;
  SITE tiny_site ;
END TAPCELL_TINY_R

MACRO FILLER_TINY_R
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 0.5 BY 1.0 ;
  SITE tiny_site ;
END FILLER_TINY_R

MACRO DECAPx1_TINY_SL
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE tiny_site ;
END DECAPx1_TINY_SL

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

MACRO ram_tiny
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.0 BY 5.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 0.1 0.1 0.2 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 4.0 5.0 ;
  END
END ram_tiny

MACRO bank_tiny
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.0 BY 6.0 ;
END bank_tiny

END LIBRARY
