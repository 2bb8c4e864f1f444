VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN image_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3130000 2236000 ) ;
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -579375 -10000 ) ( 579375 10000 )
        + FIXED ( 589375 2205660 ) N
      + PORT
        + LAYER TopMetal2 ( -596494 -10000 ) ( 596494 10000 )
        + FIXED ( 1775244 2205660 ) N
      + PORT
        + LAYER TopMetal2 ( -514166 -10000 ) ( 514166 10000 )
        + FIXED ( 524166 40340 ) N
      + PORT
        + LAYER TopMetal2 ( -546667 -10000 ) ( 546667 10000 )
        + FIXED ( 1595000 40340 ) N
      + PORT
        + LAYER TopMetal2 ( -484166 -10000 ) ( 484166 10000 )
        + FIXED ( 2635833 40340 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -579375 -10000 ) ( 579375 10000 )
        + FIXED ( 589375 2181660 ) N
      + PORT
        + LAYER TopMetal2 ( -596494 -10000 ) ( 596494 10000 )
        + FIXED ( 1775244 2181660 ) N
      + PORT
        + LAYER TopMetal2 ( -514166 -10000 ) ( 514166 10000 )
        + FIXED ( 524166 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -546667 -10000 ) ( 546667 10000 )
        + FIXED ( 1595000 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -484166 -10000 ) ( 484166 10000 )
        + FIXED ( 2635833 16340 ) N ;
END PINS

END DESIGN
