VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600 1000 ) ;
NETS 2 ;
    - kept_track ( PIN fetch_valid ) ( u_fetch D ) + USE SIGNAL
      + ROUTED M6 ( 40 200 ) ( 144 * ) VIA67
      NEW M7 ( 144 200 ) ( * 800 ) VIA78 ;
    - clock_root ( PIN clk ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE NDR_2W_2S
      + ROUTED M6 ( 40 100 ) ( 80 * ) VIA67
      NEW M7 ( 80 100 ) ( * 900 ) ;
END NETS
END DESIGN
