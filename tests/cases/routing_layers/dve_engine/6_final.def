VERSION 5.8 ;
DESIGN dve_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 5000 5000 ) N ;
END PINS
NETS 1 ;
    - data_in ( PIN data_in )
      + ROUTED M5 ( 0 5000 ) ( 2000 * ) ;
END NETS
END DESIGN
