VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -15000 ) ( 800 15000 )
        + LAYER M9 ( -6200 -15000 ) ( -4600 15000 )
        + FIXED ( 12700 15000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 10000 48 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 9000 48 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 9144 64 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        ;
    - side + NET side + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 19952 12000 ) N ;
END PINS
END DESIGN
