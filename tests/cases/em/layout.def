VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
VIAS 8 ;
    - via1_2_20000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_20000_440_1_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_20000_440_1_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_20000_440_1_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6_20000_440_1_2_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 9370 420  + ROWCOL 1 2  ;
    - via6_7_20000_13330_6_10_1960_1960 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 730 500 500 1315  + ROWCOL 6 10  ;
    - via6_7_18000_13330_6_9_1960_1960 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 1315 500 1315  + ROWCOL 6 9  ;
    - via6_7_20000_10000_5_10_1960_1960 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 730 500 500 630  + ROWCOL 5 10  ;
END VIAS
COMPONENTS 2 ;
    - IO_BOND_u_pad_vdd.u_cell bondpad_70x70 + FIXED ( 0 265000 ) FW ;
    - u_pad_vdd.u_cell sg13g2_IOPadVdd + FIXED ( 70000 260000 ) FW ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 35000 300000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd.u_cell pad ) + USE POWER
      + ROUTED TopMetal2 13330 + SHAPE STRIPE ( 219000 300000 ) ( 300000 300000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 219000 300000 ) via6_7_18000_13330_6_9_1960_1960
      NEW TopMetal1 20000 + SHAPE RING ( 290000 20000 ) ( 290000 580000 )
      NEW TopMetal1 0 + SHAPE RING ( 290000 300000 ) via6_7_20000_13330_6_10_1960_1960
      NEW TopMetal2 10000 + SHAPE STRIPE ( 280000 400000 ) ( 580000 400000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 290000 400000 ) via6_7_20000_10000_5_10_1960_1960
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 280000 100000 ) ( 580000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 290000 100000 ) via1_2_20000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 290000 100000 ) via2_3_20000_440_1_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 290000 100000 ) via3_4_20000_440_1_2_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 290000 100000 ) via4_5_20000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 290000 100000 ) via5_6_20000_440_1_2_840_840 ;
END SPECIALNETS
END DESIGN
