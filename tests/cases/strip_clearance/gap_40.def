# A stand-in top for check_strip_clearance.py: the bank mirrored at (972, 0), and a via's M4 patch on the track of
# the bank's strip wire, 40 nm beyond the wire's end (at the 40 nm end-to-end spacing: passes).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2f_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
COMPONENTS 1 ;
    - u_bank0 l2f_bank + FIXED ( 972 0 ) FN ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_bank0 req_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 11003 1980 ) RECT ( -28 -12 -8 12 )
      NEW M4 ( 11003 1980 ) ( 20000 * )
      NEW M4 ( 10960 1932 ) ( 11003 * ) ;
END NETS
END DESIGN
