# Abstract of cdist with faults for scripts/check_abstract.py: a channel pin on
# the wrong edge, one in the wrong half, a west pin on M5, an east pin, a clock
# marked as a signal, VDD on M8, no VSS, and M3, M6, M8 and M9 not obstructed
# over the core
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cdist
  FOREIGN cdist 0 0 ;
  CLASS BLOCK ;
  SIZE 160.92 BY 80.46 ;
  PIN ch1_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.000 0 20.024 0.084 ;
    END
  END ch1_tx_valid
  PIN ch2_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.000 80.376 40.024 80.46 ;
    END
  END ch2_rx_valid
  PIN ch0_link_up
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 120.000 0 120.024 0.084 ;
    END
  END ch0_link_up
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 70.000 0.084 70.024 ;
    END
  END ing_valid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.832 0.084 50.856 ;
    END
  END clk_core
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 160.836 30.000 160.92 30.024 ;
    END
  END apb_psel
  PIN rbo_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.000 0.084 10.024 ;
    END
  END rbo_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.071 5.48 159.849 7.08 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 0 0 160.92 80.46 ;
    LAYER M2 ;
     RECT 0 0 160.92 80.46 ;
    LAYER M4 ;
     RECT 0 0 160.92 80.46 ;
    LAYER M5 ;
     RECT 0 0 160.92 80.46 ;
    LAYER M6 ;
     RECT 0 0 80.46 80.46 ;
    LAYER M7 ;
     RECT 0 0 160.92 80.46 ;
  END
END cdist

END LIBRARY
