VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- gate ICGx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- free_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- gated_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- driver BUFx2_ASAP7_75t_SL + PLACED ( 6480 0 ) N ;
- spare0 INVx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- clk_core ( PIN clk_core ) ( gate CLK ) ( free_flop CLK ) ;
- enable ( PIN enable ) ( gate ENA ) ( gate SE ) ( free_flop D ) ( gated_flop D ) ;
- gated_clock ( gate GCLK ) ( gated_flop CLK ) ;
END NETS
END DESIGN
