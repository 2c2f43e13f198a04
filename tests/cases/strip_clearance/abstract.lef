# A 10 um stand-in of the bank's abstract for check_strip_clearance.py: M4 closed but for a 0.5 um strip along the
# pin edge, one pin and one wire of another net in the strip, 37 nm inside the edge (as on bank-31's req_data[663]).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO l2f_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.920 0.240 1.944 ;
    END
  END req_data[0]
  OBS
      LAYER M4 ;
        RECT  0.500 0 10.000 10.000 ;
        RECT  0.037 1.968 3.683 1.992 ;
  END
END l2f_bank

END LIBRARY
