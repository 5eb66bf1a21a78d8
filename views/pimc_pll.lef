# Dabchick-PIMC core PLL: our own abstract of the clocking team's black box.
# The obstruction covers the whole macro on M1 to M9, so that no signal is routed over it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pimc_pll
  CLASS BLOCK ;
  FOREIGN pimc_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 20.004 39.808 20.028 40.000 ;
    END
  END ref_clk
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 4.788 40.000 4.812 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 5.748 40.000 5.772 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 6.708 40.000 6.732 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 7.668 40.000 7.692 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 8.628 40.000 8.652 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 9.588 40.000 9.612 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 10.548 40.000 10.572 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 11.508 40.000 11.532 ;
    END
  END cfg[7]
  PIN cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 12.468 40.000 12.492 ;
    END
  END cfg[8]
  PIN cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 13.428 40.000 13.452 ;
    END
  END cfg[9]
  PIN cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 14.388 40.000 14.412 ;
    END
  END cfg[10]
  PIN cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 15.348 40.000 15.372 ;
    END
  END cfg[11]
  PIN cfg[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 16.308 40.000 16.332 ;
    END
  END cfg[12]
  PIN cfg[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 17.268 40.000 17.292 ;
    END
  END cfg[13]
  PIN cfg[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 18.228 40.000 18.252 ;
    END
  END cfg[14]
  PIN cfg[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 19.188 40.000 19.212 ;
    END
  END cfg[15]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 39.808 24.996 40.000 25.020 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.808 29.796 40.000 29.820 ;
    END
  END lock
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
      RECT 8.000 0.400 9.600 39.600 ;
    END
  END VDD_PLL
  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
      RECT 30.400 0.400 32.000 39.600 ;
    END
  END VSS_PLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END pimc_pll

END LIBRARY
