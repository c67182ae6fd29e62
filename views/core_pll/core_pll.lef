VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0.000 0.000 ;
  FOREIGN core_pll 0.000 0.000 ;
  SIZE 40.000 BY 48.000 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.120 0.480 21.144 ;
    END
  END clk_out
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.080 0.480 22.104 ;
    END
  END ref_clk
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.560 0.480 22.584 ;
    END
  END lock
  PIN setting[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.040 0.480 23.064 ;
    END
  END setting[0]
  PIN setting[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.520 0.480 23.544 ;
    END
  END setting[1]
  PIN setting[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.000 0.480 24.024 ;
    END
  END setting[2]
  PIN setting[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.480 0.480 24.504 ;
    END
  END setting[3]
  PIN setting[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.960 0.480 24.984 ;
    END
  END setting[4]
  PIN setting[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.440 0.480 25.464 ;
    END
  END setting[5]
  PIN setting[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.920 0.480 25.944 ;
    END
  END setting[6]
  PIN setting[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.400 0.480 26.424 ;
    END
  END setting[7]
  PIN setting[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.880 0.480 26.904 ;
    END
  END setting[8]
  PIN setting[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.360 0.480 27.384 ;
    END
  END setting[9]
  PIN setting[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.840 0.480 27.864 ;
    END
  END setting[10]
  PIN setting[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.320 0.480 28.344 ;
    END
  END setting[11]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 7.316 2.000 8.916 46.000 ;
        RECT 23.316 2.000 24.916 46.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 13.316 2.000 14.916 46.000 ;
        RECT 29.316 2.000 30.916 46.000 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M4 ;
      RECT 0.480 0.000 40.000 48.000 ;
      RECT 0.000 0.000 0.480 21.024 ;
      RECT 0.000 21.240 0.480 21.984 ;
      RECT 0.000 22.200 0.480 22.464 ;
      RECT 0.000 22.680 0.480 22.944 ;
      RECT 0.000 23.160 0.480 23.424 ;
      RECT 0.000 23.640 0.480 23.904 ;
      RECT 0.000 24.120 0.480 24.384 ;
      RECT 0.000 24.600 0.480 24.864 ;
      RECT 0.000 25.080 0.480 25.344 ;
      RECT 0.000 25.560 0.480 25.824 ;
      RECT 0.000 26.040 0.480 26.304 ;
      RECT 0.000 26.520 0.480 26.784 ;
      RECT 0.000 27.000 0.480 27.264 ;
      RECT 0.000 27.480 0.480 27.744 ;
      RECT 0.000 27.960 0.480 28.224 ;
      RECT 0.000 28.440 0.480 48.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 40.000 0.960 ;
      RECT 0.000 47.040 40.000 48.000 ;
      RECT 0.000 0.960 6.276 47.040 ;
      RECT 9.956 0.960 12.276 47.040 ;
      RECT 15.956 0.960 22.276 47.040 ;
      RECT 25.956 0.960 28.276 47.040 ;
      RECT 31.956 0.960 40.000 47.040 ;
  END
END core_pll

END LIBRARY
