VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN image_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3130000 2236000 ) ;
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 685500 2207640 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 1528000 2207640 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 484667 30340 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 1528000 30340 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 2571333 30340 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 819500 2193640 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 1602000 2193640 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 558667 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 1602000 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -5000 ) ( 35000 5000 )
        + FIXED ( 2645333 16340 ) N ;
END PINS

END DESIGN
