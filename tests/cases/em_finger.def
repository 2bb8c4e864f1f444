VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_finger ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -220 -220 ) ( 220 220 )
        + FIXED ( 10000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -220 -220 ) ( 220 220 )
        + FIXED ( 10000 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 40000 ) ( 90000 40000 )
      NEW Metal1 200 + SHAPE STRIPE ( 50000 39900 ) ( 50000 41500 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 60000 ) ( 90000 60000 ) ;
END SPECIALNETS
END DESIGN
