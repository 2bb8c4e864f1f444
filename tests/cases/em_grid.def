VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN image_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_6000_2000_1_6_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 690 420  + ROWCOL 1 6  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 50000 10000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 50000 90000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 40000 ) ( 90000 40000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 30000 10000 ) ( 30000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 30000 40000 ) via5_6_6000_2000_1_6_840_840 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 60000 ) ( 90000 60000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 70000 10000 ) ( 70000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 70000 60000 ) via5_6_6000_2000_1_6_840_840 ;
END SPECIALNETS
END DESIGN
