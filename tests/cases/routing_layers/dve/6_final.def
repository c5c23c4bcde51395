VERSION 5.8 ;
DESIGN dve ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 5000 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 5000 ) N ;
END PINS
NETS 1 ;
    - data_in ( PIN data_in )
      + ROUTED M4 ( 0 5000 ) ( 2000 * )
      NEW M8 ( 2000 5000 ) ( 6000 * ) ;
END NETS
END DESIGN
