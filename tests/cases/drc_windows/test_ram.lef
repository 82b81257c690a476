VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO test_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.000 BY 12.000 ;
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.024 2.024 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.024 4.024 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 5.000 1.000 5.900 11.000 ;
    END
  END VDD
END test_ram
END LIBRARY
