VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN egret_cet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1500000 ) ;
ROW ROW_1 unithd 10120 10880 FS DO 3000 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 13600 N DO 3000 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_core.u_predictor.u_grid_bank0_even.u_ram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 20000 ) E ;
    - u_core.u_predictor.u_grid_bank0_odd.u_ram sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 20000 500000 ) N ;
    - u_cell sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30000 30000 ) N ;
    - u_tie sky130_fd_sc_hd__conb_1 + PLACED ( 10120 10880 ) N ;
END COMPONENTS
PINS 3 ;
    - ci_ready + NET ci_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 700000 ) N ;
    - ci_valid + NET ci_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 710000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + PLACED ( 900000 1000 ) N ;
END PINS
NETS 3 ;
    - ci_ready ( PIN ci_ready ) ( u_tie LO ) + USE SIGNAL ;
    - ci_valid ( PIN ci_valid ) ( u_cell D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_cell CLK ) + USE SIGNAL
      + ROUTED met5 ( 900000 1000 ) ( 900000 30000 ) ;
END NETS
END DESIGN
