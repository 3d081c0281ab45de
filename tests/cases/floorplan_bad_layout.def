# ==============================================================
# floorplan_bad_layout.def
# Placed layout that misses the floorplan targets
# ==============================================================
# Faults: the line buffer is turned R90 and survivor bank 0 is R0, so
# its pins face the output band; a buffer sits inside the coefficient
# bank's halo; coef_valid is on the north edge and ahead of coef_ready
# in no order; VDD has its pin on TopMetal2; there are no scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wigton_tq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 1200000 ) ;
ROW ROW_0 CoreSite 600000 600180 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_coef_bank_0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_coef_bank_1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 253260 ) N ;
    - u_surv_bank_0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1373280 90720 ) N ;
    - u_surv_bank_1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1373280 309960 ) N ;
    - u_line_buffer.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 600000 ) W ;
    - u_token_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1373280 1071000 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 800160 135000 ) N ;
END COMPONENTS
PINS 4 ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 900000 1199500 ) N ;
    - coef_ready + NET coef_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 850000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1300000 1199500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 900000 600000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - coef_valid ( PIN coef_valid ) ( input1 A ) + USE SIGNAL ;
    - coef_ready ( PIN coef_ready ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
