# ============================================================================
# layout_rules_bad.def : layout that breaks both manufacturing rules
# ============================================================================
# Net sample runs on the reserved met3 track at y 22.78 um across the band,
# net result on the one at y 30.94 um, which lies in the middle third of the
# die but not of the core, and the clock trunk from port clk to root_buffer
# runs 18.7 um on met1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60720 48960 ) ;
ROW ROW_0 unithd 5520 10880 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 13600 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 16320 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 19040 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 21760 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 24480 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 27200 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 29920 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 32640 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 35360 FS DO 106 BY 1 STEP 460 0 ;
TRACKS X 230 DO 132 STEP 460 LAYER met1 ;
TRACKS Y 170 DO 144 STEP 340 LAYER met1 ;
TRACKS X 230 DO 132 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 106 STEP 460 LAYER met2 ;
TRACKS X 340 DO 89 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 72 STEP 680 LAYER met3 ;
TRACKS X 460 DO 66 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 53 STEP 920 LAYER met4 ;
COMPONENTS 2 ;
    - root_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20240 24480 ) N ;
    - sample_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40480 24480 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 24140 ) N ;
    - sample + NET sample + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 23460 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 60320 32300 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root_buffer A ) + USE CLOCK
      + ROUTED met3 ( 400 24140 ) ( 2000 * )
      NEW met2 ( 2000 24140 ) ( * 25160 )
      NEW met1 ( 2000 25160 ) ( 20700 * ) ;
    - clock_leaf ( root_buffer X ) ( sample_reg CLK ) + USE CLOCK
      + ROUTED met1 ( 23000 25500 ) ( 40800 * ) ;
    - sample ( PIN sample ) ( sample_reg D ) + USE SIGNAL
      + ROUTED met3 ( 400 23460 ) ( 3000 * )
      NEW met2 ( 3000 23460 ) ( * 22780 )
      NEW met3 ( 3000 22780 ) ( 42000 * ) ;
    - result ( PIN result ) ( sample_reg Q ) + USE SIGNAL
      + ROUTED met3 ( 46000 30940 ) ( 58000 * )
      NEW met2 ( 58000 30940 ) ( * 32300 )
      NEW met3 ( 58000 32300 ) ( 60320 * ) ;
END NETS
END DESIGN
