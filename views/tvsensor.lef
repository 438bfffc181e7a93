# ==========================================================================
# tvsensor.lef
# Thermal and voltage sensor abstract
# ==========================================================================

# Pins and stripes lie on the M5 and M6 tracks when the origin is placed on
# a multiple of 0.048 um in x and 0.064 um in y. The supply stripes are VDD
# and VSS pairs 4.48 um apart, so that M6 straps of that pitch land on them.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tvsensor
  CLASS BLOCK ;
  FOREIGN tvsensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 18.000 BY 18.000 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 7.440 17.808 7.464 18.000 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.632 17.808 7.656 18.000 ;
    END
  END EN
  PIN SEL[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.824 17.808 7.848 18.000 ;
    END
  END SEL[0]
  PIN SEL[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.016 17.808 8.040 18.000 ;
    END
  END SEL[1]
  PIN VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.208 17.808 8.232 18.000 ;
    END
  END VALID
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.400 17.808 8.424 18.000 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.592 17.808 8.616 18.000 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.784 17.808 8.808 18.000 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.976 17.808 9.000 18.000 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.168 17.808 9.192 18.000 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.360 17.808 9.384 18.000 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.552 17.808 9.576 18.000 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.744 17.808 9.768 18.000 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.936 17.808 9.960 18.000 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.128 17.808 10.152 18.000 ;
    END
  END CODE[9]
  PIN CODE[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.320 17.808 10.344 18.000 ;
    END
  END CODE[10]
  PIN CODE[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.512 17.808 10.536 18.000 ;
    END
  END CODE[11]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.960 18.000 1.248 ;
        RECT 0.000 5.440 18.000 5.728 ;
        RECT 0.000 9.920 18.000 10.208 ;
        RECT 0.000 14.400 18.000 14.688 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.344 18.000 1.632 ;
        RECT 0.000 5.824 18.000 6.112 ;
        RECT 0.000 10.304 18.000 10.592 ;
        RECT 0.000 14.784 18.000 15.072 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 18.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 18.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 18.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 18.000 18.000 ;
  END
END tvsensor

END LIBRARY
