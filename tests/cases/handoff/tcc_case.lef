VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tcc_case
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.024 1.084 ;
    END
  END core_clk
  PIN stb_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2 0.024 2.084 ;
    END
  END stb_key[0]
  PIN stb_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3 0.024 3.084 ;
    END
  END stb_key[1]
  PIN stb_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.976 1 10 1.084 ;
    END
  END stb_credit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END tcc_case

END LIBRARY
