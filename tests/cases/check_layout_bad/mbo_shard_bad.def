VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbo_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185004 246000 ) ;
COMPONENTS 16 ;
- bank0 fakeram_256x128 + FIXED ( 24354 62100 ) N ;
- bank1 fakeram_256x128 + FIXED ( 50112 62100 ) N ;
- bank2 fakeram_256x128 + FIXED ( 75870 62100 ) N ;
- bank3 fakeram_256x128 + FIXED ( 101628 62100 ) N ;
- bank4 fakeram_256x128 + FIXED ( 127386 62100 ) N ;
- bank5 fakeram_256x128 + FIXED ( 153144 62100 ) N ;
- bank6 fakeram_256x128 + FIXED ( 24354 160920 ) N ;
- bank7 fakeram_256x128 + FIXED ( 50112 160920 ) S ;
- bank8 fakeram_256x128 + FIXED ( 75870 160920 ) N ;
- bank9 fakeram_256x128 + FIXED ( 101628 160920 ) N ;
- bank10 fakeram_256x128 + FIXED ( 127386 160920 ) N ;
- bank11 fakeram_256x128 + FIXED ( 153144 160920 ) N ;
- rob0 fakeram7_64x256 + FIXED ( 59292 11340 ) N ;
- rob1 fakeram7_64x256 + FIXED ( 101520 11340 ) N ;
- stray SDFHx1_ASAP7_75t_L + PLACED ( 23760 80000 ) N ;
- link SDFHx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
END COMPONENTS
PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 10000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 12000 0 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 120000 ) N ;
END PINS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( link SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( link QN ) ;
- cmd_valid ( PIN cmd_valid ) ( stray D ) ;
END NETS
END DESIGN
