# written by generate.py in tests/cases/eco_metal
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN base ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 160000 ) ;
ROW ROW_0 unithd 0 0 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 5440 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 0 8160 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 0 10880 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 0 13600 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 0 16320 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 0 19040 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 0 21760 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 0 24480 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 0 27200 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 0 29920 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 0 32640 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 0 35360 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 0 38080 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 0 40800 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 0 43520 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 0 46240 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 0 48960 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 0 51680 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 0 54400 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 0 57120 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 0 59840 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 0 62560 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 0 65280 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 0 68000 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 0 70720 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 0 73440 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 0 76160 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 0 78880 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 0 81600 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 0 84320 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 0 87040 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 0 89760 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 0 92480 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 0 95200 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 0 97920 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 0 100640 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 0 103360 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 0 106080 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 0 108800 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 0 111520 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 0 114240 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 0 116960 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 0 119680 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 0 122400 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 0 125120 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 0 127840 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 0 130560 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 0 133280 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 0 136000 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 0 138720 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 0 141440 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 0 144160 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 0 146880 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 0 149600 FS DO 695 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 0 152320 N DO 695 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 0 155040 FS DO 695 BY 1 STEP 460 0 ;
COMPONENTS 120 ;
    - _10_ sky130_fd_sc_hd__nand2_4 + PLACED ( 29900 29920 ) FS ;
    - reset_left sky130_fd_sc_hd__buf_4 + PLACED ( 92000 13600 ) FS ;
    - reset_right sky130_fd_sc_hd__buf_4 + PLACED ( 228160 13600 ) FS ;
    - r1$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 29920 ) FS ;
    - rebuffer1 sky130_fd_sc_hd__buf_4 + PLACED ( 87860 46240 ) FS ;
    - _11_ sky130_fd_sc_hd__xor2_1 + PLACED ( 93840 48960 ) N ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 97980 48960 ) N ;
    - r2$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 99820 48960 ) N ;
    - _12_ sky130_fd_sc_hd__o21ai_1 + PLACED ( 111780 57120 ) FS ;
    - _13_ sky130_fd_sc_hd__buf_2 + PLACED ( 200100 59840 ) N ;
    - _16_ sky130_fd_sc_hd__nor2_1 + PLACED ( 28060 100640 ) FS ;
    - r5$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13800 100640 ) FS ;
    - _14_ sky130_fd_sc_hd__and2_1 + PLACED ( 167900 130560 ) N ;
    - r6$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 185840 138720 ) FS ;
    - _15_ sky130_fd_sc_hd__or2_1 + PLACED ( 249780 138720 ) FS ;
    - _17_ sky130_fd_sc_hd__buf_2 + PLACED ( 299920 138720 ) FS ;
    - r9$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 249780 29920 ) FS ;
    - _18_ sky130_fd_sc_hd__buf_2 + PLACED ( 299920 21760 ) N ;
    - r10$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 19780 13600 ) FS ;
    - _19_ sky130_fd_sc_hd__buf_2 + PLACED ( 7820 5440 ) N ;
    - spare_g000_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 68540 35360 ) FS ;
    - spare_g000_sdfrtp_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 80040 35360 ) FS ;
    - spare_g000_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 69920 38080 ) N ;
    - spare_g000_inv_2 sky130_fd_sc_hd__inv_1 + PLACED ( 71300 38080 ) N ;
    - spare_g000_buf_1 sky130_fd_sc_hd__buf_2 + PLACED ( 72680 38080 ) N ;
    - spare_g000_buf_2 sky130_fd_sc_hd__buf_4 + PLACED ( 74520 38080 ) N ;
    - spare_g000_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 77280 38080 ) N ;
    - spare_g000_nand2_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 78660 38080 ) N ;
    - spare_g000_nand2_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 80040 38080 ) N ;
    - spare_g000_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 81420 38080 ) N ;
    - spare_g000_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 82800 38080 ) N ;
    - spare_g000_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 85100 38080 ) N ;
    - spare_g000_tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 87400 38080 ) N ;
    - spare_g000_tie_2 sky130_fd_sc_hd__conb_1 + PLACED ( 88780 38080 ) N ;
    - spare_g000_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 66700 40800 ) FS ;
    - spare_g000_xnor2_1 sky130_fd_sc_hd__xnor2_1 + PLACED ( 69920 40800 ) FS ;
    - spare_g000_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 73140 40800 ) FS ;
    - spare_g000_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 77280 40800 ) FS ;
    - spare_g000_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 79120 40800 ) FS ;
    - spare_g000_a22o_1 sky130_fd_sc_hd__a22o_1 + PLACED ( 80960 40800 ) FS ;
    - spare_g000_a22o_2 sky130_fd_sc_hd__a22o_1 + PLACED ( 84180 40800 ) FS ;
    - spare_g000_a22oi_1 sky130_fd_sc_hd__a22oi_1 + PLACED ( 87400 40800 ) FS ;
    - spare_g000_tie_3 sky130_fd_sc_hd__conb_1 + PLACED ( 90160 40800 ) FS ;
    - spare_g000_tie_4 sky130_fd_sc_hd__conb_1 + PLACED ( 91540 40800 ) FS ;
    - spare_g001_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 228620 35360 ) FS ;
    - spare_g001_sdfrtp_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 240120 35360 ) FS ;
    - spare_g001_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 230000 38080 ) N ;
    - spare_g001_inv_2 sky130_fd_sc_hd__inv_1 + PLACED ( 231380 38080 ) N ;
    - spare_g001_buf_1 sky130_fd_sc_hd__buf_2 + PLACED ( 232760 38080 ) N ;
    - spare_g001_buf_2 sky130_fd_sc_hd__buf_4 + PLACED ( 234600 38080 ) N ;
    - spare_g001_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 237360 38080 ) N ;
    - spare_g001_nand2_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 238740 38080 ) N ;
    - spare_g001_nand2_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 240120 38080 ) N ;
    - spare_g001_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 241500 38080 ) N ;
    - spare_g001_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 242880 38080 ) N ;
    - spare_g001_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 245180 38080 ) N ;
    - spare_g001_tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 247480 38080 ) N ;
    - spare_g001_tie_2 sky130_fd_sc_hd__conb_1 + PLACED ( 248860 38080 ) N ;
    - spare_g001_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 226780 40800 ) FS ;
    - spare_g001_xnor2_1 sky130_fd_sc_hd__xnor2_1 + PLACED ( 230000 40800 ) FS ;
    - spare_g001_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 233220 40800 ) FS ;
    - spare_g001_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 237360 40800 ) FS ;
    - spare_g001_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 239200 40800 ) FS ;
    - spare_g001_a22o_1 sky130_fd_sc_hd__a22o_1 + PLACED ( 241040 40800 ) FS ;
    - spare_g001_a22o_2 sky130_fd_sc_hd__a22o_1 + PLACED ( 244260 40800 ) FS ;
    - spare_g001_a22oi_1 sky130_fd_sc_hd__a22oi_1 + PLACED ( 247480 40800 ) FS ;
    - spare_g001_tie_3 sky130_fd_sc_hd__conb_1 + PLACED ( 250240 40800 ) FS ;
    - spare_g001_tie_4 sky130_fd_sc_hd__conb_1 + PLACED ( 251620 40800 ) FS ;
    - spare_g002_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 68540 116960 ) FS ;
    - spare_g002_sdfrtp_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 80040 116960 ) FS ;
    - spare_g002_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 69920 119680 ) N ;
    - spare_g002_inv_2 sky130_fd_sc_hd__inv_1 + PLACED ( 71300 119680 ) N ;
    - spare_g002_buf_1 sky130_fd_sc_hd__buf_2 + PLACED ( 72680 119680 ) N ;
    - spare_g002_buf_2 sky130_fd_sc_hd__buf_4 + PLACED ( 74520 119680 ) N ;
    - spare_g002_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 77280 119680 ) N ;
    - spare_g002_nand2_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 78660 119680 ) N ;
    - spare_g002_nand2_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 80040 119680 ) N ;
    - spare_g002_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 81420 119680 ) N ;
    - spare_g002_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 82800 119680 ) N ;
    - spare_g002_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 85100 119680 ) N ;
    - spare_g002_tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 87400 119680 ) N ;
    - spare_g002_tie_2 sky130_fd_sc_hd__conb_1 + PLACED ( 88780 119680 ) N ;
    - spare_g002_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 66700 122400 ) FS ;
    - spare_g002_xnor2_1 sky130_fd_sc_hd__xnor2_1 + PLACED ( 69920 122400 ) FS ;
    - spare_g002_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 73140 122400 ) FS ;
    - spare_g002_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 77280 122400 ) FS ;
    - spare_g002_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 79120 122400 ) FS ;
    - spare_g002_a22o_1 sky130_fd_sc_hd__a22o_1 + PLACED ( 80960 122400 ) FS ;
    - spare_g002_a22o_2 sky130_fd_sc_hd__a22o_1 + PLACED ( 84180 122400 ) FS ;
    - spare_g002_a22oi_1 sky130_fd_sc_hd__a22oi_1 + PLACED ( 87400 122400 ) FS ;
    - spare_g002_tie_3 sky130_fd_sc_hd__conb_1 + PLACED ( 90160 122400 ) FS ;
    - spare_g002_tie_4 sky130_fd_sc_hd__conb_1 + PLACED ( 91540 122400 ) FS ;
    - spare_g003_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 228620 116960 ) FS ;
    - spare_g003_sdfrtp_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 240120 116960 ) FS ;
    - spare_g003_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 230000 119680 ) N ;
    - spare_g003_inv_2 sky130_fd_sc_hd__inv_1 + PLACED ( 231380 119680 ) N ;
    - spare_g003_buf_1 sky130_fd_sc_hd__buf_2 + PLACED ( 232760 119680 ) N ;
    - spare_g003_buf_2 sky130_fd_sc_hd__buf_4 + PLACED ( 234600 119680 ) N ;
    - spare_g003_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 237360 119680 ) N ;
    - spare_g003_nand2_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 238740 119680 ) N ;
    - spare_g003_nand2_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 240120 119680 ) N ;
    - spare_g003_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 241500 119680 ) N ;
    - spare_g003_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 242880 119680 ) N ;
    - spare_g003_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 245180 119680 ) N ;
    - spare_g003_tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 247480 119680 ) N ;
    - spare_g003_tie_2 sky130_fd_sc_hd__conb_1 + PLACED ( 248860 119680 ) N ;
    - spare_g003_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 226780 122400 ) FS ;
    - spare_g003_xnor2_1 sky130_fd_sc_hd__xnor2_1 + PLACED ( 230000 122400 ) FS ;
    - spare_g003_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 233220 122400 ) FS ;
    - spare_g003_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 237360 122400 ) FS ;
    - spare_g003_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 239200 122400 ) FS ;
    - spare_g003_a22o_1 sky130_fd_sc_hd__a22o_1 + PLACED ( 241040 122400 ) FS ;
    - spare_g003_a22o_2 sky130_fd_sc_hd__a22o_1 + PLACED ( 244260 122400 ) FS ;
    - spare_g003_a22oi_1 sky130_fd_sc_hd__a22oi_1 + PLACED ( 247480 122400 ) FS ;
    - spare_g003_tie_3 sky130_fd_sc_hd__conb_1 + PLACED ( 250240 122400 ) FS ;
    - spare_g003_tie_4 sky130_fd_sc_hd__conb_1 + PLACED ( 251620 122400 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 29920 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 160080 29920 ) FS ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 119680 ) N ;
    - DECAP_1 sky130_fd_sc_hd__decap_4 + PLACED ( 150000 100640 ) FS ;
END COMPONENTS
PINS 19 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 30000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 35000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 40000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 130000 ) N ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 140000 ) N ;
    - f + NET f + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 25000 ) N ;
    - g + NET g + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 45000 ) N ;
    - k + NET k + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 320000 30000 ) N ;
    - m + NET m + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 60000 160000 ) N ;
    - n + NET n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 60000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 120000 0 ) N ;
    - clock_slow + NET clock_slow + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 40000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 160000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 140000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 180000 0 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 320000 60000 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 320000 140000 ) N ;
    - w + NET w + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 320000 22000 ) N ;
    - v + NET v + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + FIXED ( 0 5000 ) N ;
END PINS
NETS 64 ;
    - _0_ ( _10_ Y ) ( r1$_DFF_PN0_ D ) + USE SIGNAL ;
    - _1_ ( _11_ X ) ( ANTENNA_1 DIODE ) ( r2$_DFF_P_ D ) + USE SIGNAL ;
    - _2_ ( _12_ Y ) ( _13_ A ) + USE SIGNAL ;
    - _3_ ( _16_ Y ) ( r5$_DFF_PN0_ D ) + USE SIGNAL ;
    - _4_ ( _14_ X ) ( r6$_DFF_PN0_ D ) + USE SIGNAL ;
    - _5_ ( _15_ X ) ( _17_ A ) + USE SIGNAL ;
    - _6_ ( _12_ B1 ) ( spare_g000_nand2_1 Y ) + USE SIGNAL ;
    - a ( PIN a ) ( _10_ A ) + USE SIGNAL ;
    - b ( PIN b ) ( _10_ B ) ( spare_g000_nand2_1 A ) + USE SIGNAL ;
    - c ( PIN c ) ( _11_ B ) ( _16_ A ) ( spare_g000_nand2_1 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r1$_DFF_PN0_ CLK ) ( r2$_DFF_P_ CLK ) ( r5$_DFF_PN0_ CLK ) ( r6$_DFF_PN0_ CLK ) ( r9$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - clock_slow ( PIN clock_slow ) ( r10$_DFF_P_ CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( _16_ B ) ( _14_ A ) + USE SIGNAL ;
    - e ( PIN e ) ( _14_ B ) + USE SIGNAL ;
    - g ( PIN g ) ( r10$_DFF_P_ D ) + USE SIGNAL ;
    - k ( PIN k ) ( r9$_DFF_PN0_ D ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( _11_ A ) + USE SIGNAL ;
    - r1 ( r1$_DFF_PN0_ Q ) ( rebuffer1 A ) ( r2$_DFF_P_ SCD ) ( _12_ A1 ) + USE SIGNAL ;
    - r10 ( r10$_DFF_P_ Q ) ( _19_ A ) + USE SIGNAL ;
    - r2 ( r2$_DFF_P_ Q ) ( _12_ A2 ) ( r5$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - r5 ( r5$_DFF_PN0_ Q ) ( r6$_DFF_PN0_ SCD ) ( _15_ B ) + USE SIGNAL ;
    - r6 ( r6$_DFF_PN0_ Q ) ( _15_ A ) ( r9$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - r9 ( r9$_DFF_PN0_ Q ) ( _18_ A ) ( r10$_DFF_P_ SCD ) + USE SIGNAL ;
    - rst_left ( reset_left X ) ( r1$_DFF_PN0_ RESET_B ) ( r5$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reset_left A ) ( reset_right A ) + USE SIGNAL ;
    - rst_right ( reset_right X ) ( r6$_DFF_PN0_ RESET_B ) ( r9$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r1$_DFF_PN0_ SCE ) ( r2$_DFF_P_ SCE ) ( r5$_DFF_PN0_ SCE ) ( r6$_DFF_PN0_ SCE ) ( r9$_DFF_PN0_ SCE ) ( r10$_DFF_P_ SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( r1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - spare_g000_hi_1 ( spare_g000_sdfrtp_1 RESET_B ) ( spare_g000_sdfrtp_2 RESET_B ) ( spare_g000_tie_1 HI ) + USE SIGNAL ;
    - spare_g000_hi_2 ( spare_g000_tie_2 HI ) + USE SIGNAL ;
    - spare_g000_hi_3 ( spare_g000_tie_3 HI ) + USE SIGNAL ;
    - spare_g000_hi_4 ( spare_g000_tie_4 HI ) + USE SIGNAL ;
    - spare_g000_lo_1 ( spare_g000_sdfrtp_1 CLK ) ( spare_g000_sdfrtp_1 D ) ( spare_g000_sdfrtp_1 SCD ) ( spare_g000_sdfrtp_1 SCE ) ( spare_g000_sdfrtp_2 CLK ) ( spare_g000_sdfrtp_2 D ) ( spare_g000_sdfrtp_2 SCD ) ( spare_g000_sdfrtp_2 SCE ) ( spare_g000_inv_1 A ) ( spare_g000_inv_2 A ) ( spare_g000_buf_1 A ) ( spare_g000_buf_2 A ) ( spare_g000_nand2_2 A ) ( spare_g000_nand2_2 B ) ( spare_g000_nand2_3 A ) ( spare_g000_nand2_3 B ) ( spare_g000_tie_1 LO ) + USE SIGNAL ;
    - spare_g000_lo_2 ( spare_g000_nor2_1 A ) ( spare_g000_nor2_1 B ) ( spare_g000_and2_1 A ) ( spare_g000_and2_1 B ) ( spare_g000_or2_1 A ) ( spare_g000_or2_1 B ) ( spare_g000_tie_2 LO ) ( spare_g000_xor2_1 A ) ( spare_g000_xor2_1 B ) ( spare_g000_xnor2_1 A ) ( spare_g000_xnor2_1 B ) ( spare_g000_mux2_1 A0 ) ( spare_g000_mux2_1 A1 ) ( spare_g000_mux2_1 S ) ( spare_g000_a21oi_1 A1 ) ( spare_g000_a21oi_1 A2 ) ( spare_g000_a21oi_1 B1 ) + USE SIGNAL ;
    - spare_g000_lo_3 ( spare_g000_o21ai_1 A1 ) ( spare_g000_o21ai_1 A2 ) ( spare_g000_o21ai_1 B1 ) ( spare_g000_a22o_1 A1 ) ( spare_g000_a22o_1 A2 ) ( spare_g000_a22o_1 B1 ) ( spare_g000_a22o_1 B2 ) ( spare_g000_a22o_2 A1 ) ( spare_g000_a22o_2 A2 ) ( spare_g000_a22o_2 B1 ) ( spare_g000_a22o_2 B2 ) ( spare_g000_a22oi_1 A1 ) ( spare_g000_a22oi_1 A2 ) ( spare_g000_a22oi_1 B1 ) ( spare_g000_a22oi_1 B2 ) ( spare_g000_tie_3 LO ) + USE SIGNAL ;
    - spare_g000_lo_4 ( spare_g000_tie_4 LO ) + USE SIGNAL ;
    - spare_g001_hi_1 ( spare_g001_sdfrtp_1 RESET_B ) ( spare_g001_sdfrtp_2 RESET_B ) ( spare_g001_tie_1 HI ) + USE SIGNAL ;
    - spare_g001_hi_2 ( spare_g001_tie_2 HI ) + USE SIGNAL ;
    - spare_g001_hi_3 ( spare_g001_tie_3 HI ) + USE SIGNAL ;
    - spare_g001_hi_4 ( spare_g001_tie_4 HI ) + USE SIGNAL ;
    - spare_g001_lo_1 ( spare_g001_sdfrtp_1 CLK ) ( spare_g001_sdfrtp_1 D ) ( spare_g001_sdfrtp_1 SCD ) ( spare_g001_sdfrtp_1 SCE ) ( spare_g001_sdfrtp_2 CLK ) ( spare_g001_sdfrtp_2 D ) ( spare_g001_sdfrtp_2 SCD ) ( spare_g001_sdfrtp_2 SCE ) ( spare_g001_inv_1 A ) ( spare_g001_inv_2 A ) ( spare_g001_buf_1 A ) ( spare_g001_buf_2 A ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B ) ( spare_g001_nand2_2 A ) ( spare_g001_nand2_2 B ) ( spare_g001_tie_1 LO ) + USE SIGNAL ;
    - spare_g001_lo_2 ( spare_g001_nand2_3 A ) ( spare_g001_nand2_3 B ) ( spare_g001_nor2_1 A ) ( spare_g001_nor2_1 B ) ( spare_g001_and2_1 A ) ( spare_g001_and2_1 B ) ( spare_g001_or2_1 A ) ( spare_g001_or2_1 B ) ( spare_g001_tie_2 LO ) ( spare_g001_xor2_1 A ) ( spare_g001_xor2_1 B ) ( spare_g001_xnor2_1 A ) ( spare_g001_xnor2_1 B ) ( spare_g001_mux2_1 A0 ) ( spare_g001_mux2_1 A1 ) ( spare_g001_mux2_1 S ) ( spare_g001_a21oi_1 A1 ) + USE SIGNAL ;
    - spare_g001_lo_3 ( spare_g001_a21oi_1 A2 ) ( spare_g001_a21oi_1 B1 ) ( spare_g001_o21ai_1 A1 ) ( spare_g001_o21ai_1 A2 ) ( spare_g001_o21ai_1 B1 ) ( spare_g001_a22o_1 A1 ) ( spare_g001_a22o_1 A2 ) ( spare_g001_a22o_1 B1 ) ( spare_g001_a22o_1 B2 ) ( spare_g001_a22o_2 A1 ) ( spare_g001_a22o_2 A2 ) ( spare_g001_a22o_2 B1 ) ( spare_g001_a22o_2 B2 ) ( spare_g001_a22oi_1 A1 ) ( spare_g001_a22oi_1 A2 ) ( spare_g001_a22oi_1 B1 ) ( spare_g001_tie_3 LO ) + USE SIGNAL ;
    - spare_g001_lo_4 ( spare_g001_a22oi_1 B2 ) ( spare_g001_tie_4 LO ) + USE SIGNAL ;
    - spare_g002_hi_1 ( spare_g002_sdfrtp_1 RESET_B ) ( spare_g002_sdfrtp_2 RESET_B ) ( spare_g002_tie_1 HI ) + USE SIGNAL ;
    - spare_g002_hi_2 ( spare_g002_tie_2 HI ) + USE SIGNAL ;
    - spare_g002_hi_3 ( spare_g002_tie_3 HI ) + USE SIGNAL ;
    - spare_g002_hi_4 ( spare_g002_tie_4 HI ) + USE SIGNAL ;
    - spare_g002_lo_1 ( spare_g002_sdfrtp_1 CLK ) ( spare_g002_sdfrtp_1 D ) ( spare_g002_sdfrtp_1 SCD ) ( spare_g002_sdfrtp_1 SCE ) ( spare_g002_sdfrtp_2 CLK ) ( spare_g002_sdfrtp_2 D ) ( spare_g002_sdfrtp_2 SCD ) ( spare_g002_sdfrtp_2 SCE ) ( spare_g002_inv_1 A ) ( spare_g002_inv_2 A ) ( spare_g002_buf_1 A ) ( spare_g002_buf_2 A ) ( spare_g002_nand2_1 A ) ( spare_g002_nand2_1 B ) ( spare_g002_nand2_2 A ) ( spare_g002_nand2_2 B ) ( spare_g002_tie_1 LO ) + USE SIGNAL ;
    - spare_g002_lo_2 ( spare_g002_nand2_3 A ) ( spare_g002_nand2_3 B ) ( spare_g002_nor2_1 A ) ( spare_g002_nor2_1 B ) ( spare_g002_and2_1 A ) ( spare_g002_and2_1 B ) ( spare_g002_or2_1 A ) ( spare_g002_or2_1 B ) ( spare_g002_tie_2 LO ) ( spare_g002_xor2_1 A ) ( spare_g002_xor2_1 B ) ( spare_g002_xnor2_1 A ) ( spare_g002_xnor2_1 B ) ( spare_g002_mux2_1 A0 ) ( spare_g002_mux2_1 A1 ) ( spare_g002_mux2_1 S ) ( spare_g002_a21oi_1 A1 ) + USE SIGNAL ;
    - spare_g002_lo_3 ( spare_g002_a21oi_1 A2 ) ( spare_g002_a21oi_1 B1 ) ( spare_g002_o21ai_1 A1 ) ( spare_g002_o21ai_1 A2 ) ( spare_g002_o21ai_1 B1 ) ( spare_g002_a22o_1 A1 ) ( spare_g002_a22o_1 A2 ) ( spare_g002_a22o_1 B1 ) ( spare_g002_a22o_1 B2 ) ( spare_g002_a22o_2 A1 ) ( spare_g002_a22o_2 A2 ) ( spare_g002_a22o_2 B1 ) ( spare_g002_a22o_2 B2 ) ( spare_g002_a22oi_1 A1 ) ( spare_g002_a22oi_1 A2 ) ( spare_g002_a22oi_1 B1 ) ( spare_g002_tie_3 LO ) + USE SIGNAL ;
    - spare_g002_lo_4 ( spare_g002_a22oi_1 B2 ) ( spare_g002_tie_4 LO ) + USE SIGNAL ;
    - spare_g003_hi_1 ( spare_g003_sdfrtp_1 RESET_B ) ( spare_g003_sdfrtp_2 RESET_B ) ( spare_g003_tie_1 HI ) + USE SIGNAL ;
    - spare_g003_hi_2 ( spare_g003_tie_2 HI ) + USE SIGNAL ;
    - spare_g003_hi_3 ( spare_g003_tie_3 HI ) + USE SIGNAL ;
    - spare_g003_hi_4 ( spare_g003_tie_4 HI ) + USE SIGNAL ;
    - spare_g003_lo_1 ( spare_g003_sdfrtp_1 CLK ) ( spare_g003_sdfrtp_1 D ) ( spare_g003_sdfrtp_1 SCD ) ( spare_g003_sdfrtp_1 SCE ) ( spare_g003_sdfrtp_2 CLK ) ( spare_g003_sdfrtp_2 D ) ( spare_g003_sdfrtp_2 SCD ) ( spare_g003_sdfrtp_2 SCE ) ( spare_g003_inv_1 A ) ( spare_g003_inv_2 A ) ( spare_g003_buf_1 A ) ( spare_g003_buf_2 A ) ( spare_g003_nand2_1 A ) ( spare_g003_nand2_1 B ) ( spare_g003_nand2_2 A ) ( spare_g003_nand2_2 B ) ( spare_g003_tie_1 LO ) + USE SIGNAL ;
    - spare_g003_lo_2 ( spare_g003_nand2_3 A ) ( spare_g003_nand2_3 B ) ( spare_g003_nor2_1 A ) ( spare_g003_nor2_1 B ) ( spare_g003_and2_1 A ) ( spare_g003_and2_1 B ) ( spare_g003_or2_1 A ) ( spare_g003_or2_1 B ) ( spare_g003_tie_2 LO ) ( spare_g003_xor2_1 A ) ( spare_g003_xor2_1 B ) ( spare_g003_xnor2_1 A ) ( spare_g003_xnor2_1 B ) ( spare_g003_mux2_1 A0 ) ( spare_g003_mux2_1 A1 ) ( spare_g003_mux2_1 S ) ( spare_g003_a21oi_1 A1 ) + USE SIGNAL ;
    - spare_g003_lo_3 ( spare_g003_a21oi_1 A2 ) ( spare_g003_a21oi_1 B1 ) ( spare_g003_o21ai_1 A1 ) ( spare_g003_o21ai_1 A2 ) ( spare_g003_o21ai_1 B1 ) ( spare_g003_a22o_1 A1 ) ( spare_g003_a22o_1 A2 ) ( spare_g003_a22o_1 B1 ) ( spare_g003_a22o_1 B2 ) ( spare_g003_a22o_2 A1 ) ( spare_g003_a22o_2 A2 ) ( spare_g003_a22o_2 B1 ) ( spare_g003_a22o_2 B2 ) ( spare_g003_a22oi_1 A1 ) ( spare_g003_a22oi_1 A2 ) ( spare_g003_a22oi_1 B1 ) ( spare_g003_tie_3 LO ) + USE SIGNAL ;
    - spare_g003_lo_4 ( spare_g003_a22oi_1 B2 ) ( spare_g003_tie_4 LO ) + USE SIGNAL ;
    - v ( PIN v ) ( _19_ X ) + USE SIGNAL ;
    - w ( PIN w ) ( _18_ X ) + USE SIGNAL ;
    - y ( PIN y ) ( _13_ X ) + USE SIGNAL ;
    - z ( PIN z ) ( _17_ X ) + USE SIGNAL ;
END NETS
END DESIGN
