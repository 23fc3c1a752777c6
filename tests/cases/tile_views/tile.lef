VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ixf_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN operand_a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END operand_a[0]
  PIN chain_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END chain_in[0]
  PIN chain_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END chain_in[1]
  PIN chain_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END chain_out[0]
END ixf_tile

END LIBRARY
