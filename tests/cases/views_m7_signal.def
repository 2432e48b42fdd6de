VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600 1000 ) ;
NETS 3 ;
    - kept_track ( PIN fetch_valid ) ( u_fetch D ) + USE SIGNAL
      + ROUTED M6 ( 40 200 ) ( 144 * ) VIA67
      NEW M7 ( 144 200 ) ( * 800 ) VIA78
      NEW M7 ( 144 500 ) RECT ( -16 -30 16 30 ) ;
    - reserved_track ( PIN redirect_valid ) ( u_redirect D ) + USE SIGNAL
      + ROUTED M6 ( 100 300 ) ( 208 * ) VIA67
      NEW M7 ( 208 300 ) ( * 700 ) ;
    - unrouted ( u_a Y ) ( u_b A ) + USE SIGNAL ;
END NETS
END DESIGN
