VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core_pll 0 0 ;
  SIZE 60.000 BY 45.000 ;
  SYMMETRY X Y ;
  PIN reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.248 0.000 19.272 0.240 ;
    END
  END reset_n
  PIN ref_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.728 0.000 19.752 0.240 ;
    END
  END ref_div[5]
  PIN ref_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.208 0.000 20.232 0.240 ;
    END
  END ref_div[4]
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.688 0.000 20.712 0.240 ;
    END
  END ref_div[3]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.168 0.000 21.192 0.240 ;
    END
  END ref_div[2]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.648 0.000 21.672 0.240 ;
    END
  END ref_div[1]
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.128 0.000 22.152 0.240 ;
    END
  END ref_div[0]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.608 0.000 22.632 0.240 ;
    END
  END fb_div[7]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.088 0.000 23.112 0.240 ;
    END
  END fb_div[6]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.568 0.000 23.592 0.240 ;
    END
  END fb_div[5]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.048 0.000 24.072 0.240 ;
    END
  END fb_div[4]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.528 0.000 24.552 0.240 ;
    END
  END fb_div[3]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.008 0.000 25.032 0.240 ;
    END
  END fb_div[2]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.488 0.000 25.512 0.240 ;
    END
  END fb_div[1]
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.968 0.000 25.992 0.240 ;
    END
  END fb_div[0]
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 27.984 0.000 28.008 0.240 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 30.000 0.000 30.024 0.240 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.016 0.000 32.040 0.240 ;
    END
  END lock
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 7.424 24.000 7.968 44.000 ;
        RECT 20.224 24.000 20.768 44.000 ;
        RECT 33.024 24.000 33.568 44.000 ;
        RECT 45.824 24.000 46.368 44.000 ;
      LAYER M6 ;
        RECT 7.424 43.328 52.768 43.872 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 13.824 24.000 14.368 44.000 ;
        RECT 26.624 24.000 27.168 44.000 ;
        RECT 39.424 24.000 39.968 44.000 ;
        RECT 52.224 24.000 52.768 44.000 ;
      LAYER M6 ;
        RECT 7.424 24.128 52.768 24.672 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 60.000 45.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 60.000 45.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 60.000 45.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 60.000 45.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 60.000 45.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 60.000 45.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 60.000 45.000 ;
  END
END core_pll

END LIBRARY
