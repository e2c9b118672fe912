# Abstract whose VDD pin lies on M8 instead of the unit's power pin layer (M9). scripts/handoff_lef.py
# must fail on it with supply_layer.v as the netlist.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cmu
  FOREIGN cmu 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 4.0 0.2 4.024 ;
    END
  END clk
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.8 3.328 20.0 3.36 ;
    END
  END result_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  2.0 1.0 4.0 9.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.0 1.0 10.0 9.0 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 20.0 10.0 ;
  END
END cmu
END LIBRARY
