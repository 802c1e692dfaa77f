VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_pad_core_clk.u_cell sg13g2_IOPadIn + FIXED ( 260000 420000 ) N ;
    - clkbuf_0 sg13g2_buf_16 + PLACED ( 300000 300000 ) N ;
    - clkbuf_1_0 sg13g2_buf_16 + PLACED ( 200000 200000 ) N ;
    - clkbuf_1_1 sg13g2_buf_16 + PLACED ( 400000 200000 ) N ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 150000 100000 ) N ;
    - flop_1 sg13g2_dfrbp_1 + PLACED ( 450000 100000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 300000 565000 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk.u_cell pad ) + USE CLOCK ;
    - clock_pad ( u_pad_core_clk.u_cell p2c ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 300400 420000 ) ( * 302000 )
      NEW Metal3 ( 300400 302000 ) ( 301000 * ) + NONDEFAULTRULE clock_trunk ;
    - clock_root ( clkbuf_0 X ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A ) + USE CLOCK
      + ROUTED Metal3 ( 200400 302400 ) ( 400400 * )
      NEW Metal2 ( 200400 302400 ) ( * 202000 )
      NEW Metal2 ( 400400 302400 ) ( * 202000 ) + NONDEFAULTRULE clock_trunk ;
    - clock_west ( clkbuf_1_0 X ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 201000 202000 ) ( * 102000 )
      NEW Metal1 ( 201000 102000 ) ( 151000 * ) + NONDEFAULTRULE clock_trunk ;
    - clock_east ( clkbuf_1_1 X ) ( flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
