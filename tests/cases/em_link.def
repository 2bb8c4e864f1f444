VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - u_cell sg13g2_a22oi_1 + PLACED ( 50000 40000 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -220 -220 ) ( 220 220 )
        + FIXED ( 10000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -220 -220 ) ( 220 220 )
        + FIXED ( 10000 43780 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 40000 ) ( 90000 40000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 43780 ) ( 90000 43780 ) ;
END SPECIALNETS
END DESIGN
