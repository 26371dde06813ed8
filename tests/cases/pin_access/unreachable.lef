# A cell written for this test: pin A on M1 lies under M2 and V1 obstructions that cover
# the cell, with M1 obstructions above and below it, so that pin access finds no access
# point for it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO UNREACHABLE
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.108 BY 0.27 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.045 0.099 0.063 0.171 ;
    END
  END A
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M1 ;
        RECT 0 0.261 0.108 0.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M1 ;
        RECT 0 -0.009 0.108 0.009 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.045 0.045 0.063 0.081 ;
      RECT 0.045 0.189 0.063 0.225 ;
    LAYER V1 ;
      RECT 0 0.027 0.108 0.243 ;
    LAYER M2 ;
      RECT 0 0.027 0.108 0.243 ;
  END
END UNREACHABLE

END LIBRARY
