VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN egret_cet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
COMPONENTS 94 ;
    - DECAP_0 sky130_fd_sc_hd__decap_3 + PLACED ( 249780 100640 ) N ;
    - DECAP_1 sky130_fd_sc_hd__decap_4 + PLACED ( 259900 100640 ) N ;
    - DECAP_2 sky130_fd_sc_hd__decap_6 + PLACED ( 270020 100640 ) N ;
    - DECAP_3 sky130_fd_sc_hd__decap_8 + PLACED ( 280140 100640 ) N ;
    - DECAP_4 sky130_fd_sc_hd__decap_12 + PLACED ( 289800 100640 ) N ;
    - DECAP_5 sky130_fd_sc_hd__decap_12 + PLACED ( 310040 100640 ) N ;
    - DECAP_6 sky130_fd_sc_hd__decap_12 + PLACED ( 860200 239360 ) N ;
    - DECAP_7 sky130_fd_sc_hd__decap_8 + PLACED ( 99820 478720 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 240120 100640 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 230000 100640 ) N ;
    - _000000_ sky130_fd_sc_hd__buf_1 + PLACED ( 219880 136000 ) N ;
    - _000001_ sky130_fd_sc_hd__buf_1 + PLACED ( 369840 160480 ) N ;
    - _000002_ sky130_fd_sc_hd__buf_1 + PLACED ( 310040 231200 ) N ;
    - _000003_ sky130_fd_sc_hd__buf_1 + PLACED ( 280140 78880 ) N ;
    - _000004_ sky130_fd_sc_hd__buf_1 + PLACED ( 339940 108800 ) N ;
    - _000005_ sky130_fd_sc_hd__buf_1 + PLACED ( 479780 136000 ) N ;
    - _000006_ sky130_fd_sc_hd__buf_1 + PLACED ( 630200 160480 ) N ;
    - _000007_ sky130_fd_sc_hd__buf_1 + PLACED ( 569940 231200 ) N ;
    - _000008_ sky130_fd_sc_hd__buf_1 + PLACED ( 540040 78880 ) N ;
    - _000009_ sky130_fd_sc_hd__buf_1 + PLACED ( 599840 108800 ) N ;
    - _000010_ sky130_fd_sc_hd__buf_1 + PLACED ( 219880 315520 ) N ;
    - _000011_ sky130_fd_sc_hd__buf_1 + PLACED ( 369840 340000 ) N ;
    - _000012_ sky130_fd_sc_hd__buf_1 + PLACED ( 310040 410720 ) N ;
    - _000013_ sky130_fd_sc_hd__buf_1 + PLACED ( 280140 261120 ) N ;
    - _000014_ sky130_fd_sc_hd__buf_1 + PLACED ( 339940 291040 ) N ;
    - _000015_ sky130_fd_sc_hd__buf_1 + PLACED ( 479780 315520 ) N ;
    - _000016_ sky130_fd_sc_hd__buf_1 + PLACED ( 630200 340000 ) N ;
    - _000017_ sky130_fd_sc_hd__buf_1 + PLACED ( 569940 410720 ) N ;
    - _000018_ sky130_fd_sc_hd__buf_1 + PLACED ( 540040 261120 ) N ;
    - _000019_ sky130_fd_sc_hd__buf_1 + PLACED ( 599840 291040 ) N ;
    - _000020_ sky130_fd_sc_hd__buf_1 + PLACED ( 829840 255680 ) N ;
    - _000021_ sky130_fd_sc_hd__buf_1 + PLACED ( 867560 263840 ) N ;
    - _000022_ sky130_fd_sc_hd__buf_1 + PLACED ( 69920 478720 ) N ;
    - _000023_ sky130_fd_sc_hd__buf_1 + PLACED ( 144900 484160 ) N ;
    - spare_g000_a22o_0 sky130_fd_sc_hd__a22o_1 + PLACED ( 311880 149600 ) N ;
    - spare_g000_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 287960 149600 ) N ;
    - spare_g000_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 287960 152320 ) N ;
    - spare_g000_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 311880 152320 ) N ;
    - spare_g000_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 299920 149600 ) N ;
    - spare_g000_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 299920 152320 ) N ;
    - spare_g000_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 323840 149600 ) N ;
    - spare_g000_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 283820 149600 ) N ;
    - spare_g001_a22o_0 sky130_fd_sc_hd__a22o_1 + PLACED ( 571780 149600 ) N ;
    - spare_g001_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 547860 149600 ) N ;
    - spare_g001_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 547860 152320 ) N ;
    - spare_g001_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 571780 152320 ) N ;
    - spare_g001_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 559820 149600 ) N ;
    - spare_g001_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 559820 152320 ) N ;
    - spare_g001_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 584200 149600 ) N ;
    - spare_g001_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 544180 149600 ) N ;
    - spare_g002_a22o_0 sky130_fd_sc_hd__a22o_1 + PLACED ( 311880 329120 ) N ;
    - spare_g002_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 287960 329120 ) N ;
    - spare_g002_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 287960 331840 ) N ;
    - spare_g002_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 311880 331840 ) N ;
    - spare_g002_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 299920 329120 ) N ;
    - spare_g002_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 299920 331840 ) N ;
    - spare_g002_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 323840 329120 ) N ;
    - spare_g002_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 283820 329120 ) N ;
    - spare_g003_a22o_0 sky130_fd_sc_hd__a22o_1 + PLACED ( 571780 329120 ) N ;
    - spare_g003_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 547860 329120 ) N ;
    - spare_g003_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 547860 331840 ) N ;
    - spare_g003_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 571780 331840 ) N ;
    - spare_g003_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 559820 329120 ) N ;
    - spare_g003_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 559820 331840 ) N ;
    - spare_g003_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 584200 329120 ) N ;
    - spare_g003_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 544180 329120 ) N ;
    - spare_g004_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 838120 261120 ) N ;
    - spare_g004_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 838120 263840 ) N ;
    - spare_g004_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 850080 261120 ) N ;
    - spare_g004_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 833980 261120 ) N ;
    - spare_g005_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 97980 495040 ) N ;
    - spare_g005_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 97980 497760 ) N ;
    - spare_g005_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 109940 495040 ) N ;
    - spare_g005_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 93840 495040 ) N ;
    - spare_g006_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 419980 538560 ) N ;
    - spare_g006_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 419980 541280 ) N ;
    - spare_g006_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 431940 538560 ) N ;
    - spare_g006_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 415840 538560 ) N ;
    - u_config.read_address\[0\]$_DFF_P_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 580060 299200 ) N ;
    - u_config.read_stage\[0\]$_DFF_P_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 599840 320960 ) N ;
    - u_config.tap_high$_DFF_P_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 609960 350880 ) N ;
    - u_config.tap_read\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 590180 340000 ) N ;
    - u_config.u_coef_ram.u_ram test_coef_block + FIXED ( 50000 520000 ) N ;
    - u_core.u_predictor.u_grid_bank0_even.u_ram test_grid_block + FIXED ( 800000 20000 ) N ;
    - u_core.u_predictor.u_grid_bank0_odd.u_ram test_grid_block + FIXED ( 800000 300000 ) N ;
    - u_front.capture_loss$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 529920 179520 ) N ;
    - u_front.dropping$_DFF_PN1_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 550160 201280 ) N ;
    - u_front.loss_pending$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 519800 168640 ) N ;
    - u_front.stage_read\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 569940 291040 ) N ;
    - u_front.stage_valid\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 559820 233920 ) N ;
    - u_front.word_loss$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 540040 190400 ) N ;
    - u_output.write_pointer\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 500020 119680 ) N ;
    - u_tie_standing sky130_fd_sc_hd__conb_1 + PLACED ( 329820 190400 ) N ;
    - u_tie_north sky130_fd_sc_hd__conb_1 + PLACED ( 411700 541280 ) N ;
END COMPONENTS
END DESIGN
