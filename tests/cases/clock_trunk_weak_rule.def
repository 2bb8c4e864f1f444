VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN image_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_TRUNK
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 50000 50000 ) N ;
    - clkbuf_1_0_clk sg13g2_buf_8 + PLACED ( 25000 50000 ) N ;
    - clkbuf_1_1_clk sg13g2_buf_8 + PLACED ( 75000 50000 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 20000 30000 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 20000 70000 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 70000 30000 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 70000 70000 ) N ;
    - clkbuf_0_ring_clk sg13g2_buf_8 + PLACED ( 50000 80000 ) N ;
    - ring_flop sg13g2_sdfrbpq_1 + PLACED ( 50000 90000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 360 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60000 99640 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal2 ( 50000 360 ) ( 50000 50000 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal3 ( 25000 50000 ) ( 75000 50000 )
      NEW Metal2 ( 50000 50000 ) ( 50000 50000 ) ;
    - clknet_1_0_clk ( clkbuf_1_0_clk X ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 20000 30000 ) ( 20000 70000 ) ;
    - clknet_1_1_clk ( clkbuf_1_1_clk X ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 70000 30000 ) ( 70000 70000 ) ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal4 ( 60000 99640 ) ( 60000 80000 ) ( 50000 * ) ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk X ) ( ring_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 50000 80000 ) ( 50000 90000 ) ;
END NETS
END DESIGN
