VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
PINS 21 ;
    - seed_valid + NET seed_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 5000 ) N ;
    - seed_first + NET seed_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 6000 ) N ;
    - seed_ready + NET seed_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 7000 ) N ;
    - seed_data[0] + NET seed_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 8000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 11000 ) N ;
    - dec_error + NET dec_error + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 13000 ) N ;
    - dec_ready + NET dec_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 15000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 16000 ) N ;
    - dec_first + NET dec_first + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 17000 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 18000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 5000 29904 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 19000 29904 ) N ;
    - smp_ready + NET smp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20000 29904 ) N ;
    - smp_first + NET smp_first + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 21000 29904 ) N ;
    - smp_frame[0] + NET smp_frame[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 22000 29904 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 3000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 11000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 12000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -13000 ) ( 800 13000 ) + PLACED ( 10800 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -13000 ) ( 800 13000 ) + PLACED ( 20800 15000 ) N ;
END PINS
END DESIGN
