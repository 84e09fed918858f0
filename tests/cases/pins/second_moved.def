VERSION 5.8 ;
DESIGN pins_second_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 75870 213030 ) ;
PINS 3 ;
    - bex_credit + NET bex_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24732 42 ) N ;
    - stb_valid + NET stb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 30105 219762 ) S ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -19 -12 ) ( 19 12 )
        + PLACED ( 19 1104 ) N ;
END PINS
END DESIGN
