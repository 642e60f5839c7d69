VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbo_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
- command_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- return_q DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- u_bist.active_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
- u_credit INVx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 1000 0 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 3000 0 ) N ;
- ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 9000 0 ) N ;
- ret_credit + NET ret_credit + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 13000 0 ) N ;
- cmd_credit + NET cmd_credit + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 15000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 17000 0 ) N ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ( command_q CLK ) ( return_q CLK ) ( u_bist.active_q CLK ) + USE CLOCK ;
- cmd_valid ( PIN cmd_valid ) ( command_q D ) ;
- launch ( command_q QN ) ( return_q D ) ;
- ret_valid ( PIN ret_valid ) ( return_q QN ) ;
- ret_credit ( PIN ret_credit ) ( u_credit A ) ;
- cmd_credit ( PIN cmd_credit ) ( u_credit Y ) ;
- scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
