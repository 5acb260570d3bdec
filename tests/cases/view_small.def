VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 5000 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 6000 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 19965 6000 ) S ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 9958 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 19980 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 10000 ) ;
END SPECIALNETS
END DESIGN
