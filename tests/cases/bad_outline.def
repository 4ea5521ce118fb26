# Deliberately broken input for utilization_l.py: the core is a rectangle with no notch.
# ============================================================================
# bad_outline.def
# Rectangular core for the L utilization check
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slss_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120060 65280 ) ;
ROW ROW_0 unithd 10120 10880 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10120 48960 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10120 51680 FS DO 217 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
- u_buf sky130_fd_sc_hd__buf_4 + PLACED ( 20240 10880 ) N ;
- u_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40480 13600 ) FS ;
END COMPONENTS
END DESIGN
