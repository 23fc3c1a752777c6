VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bad_block
  CLASS BLOCK ;
  FOREIGN bad_block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER met3 ;
        RECT 0 10 0.8 10.3 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 40 40 40.8 40.3 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 20 0 20.14 0.8 ;
    END
  END data[1]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 99.2 20 100 20.3 ;
    END
  END done
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 10 5 11.6 75 ;
    END
  END VDD
  OBS
    LAYER met1 ;
      RECT 0 0 100 80 ;
  END
END bad_block

END LIBRARY
