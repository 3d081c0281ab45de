# ==============================================================
# targets_bad_layout.def
# Final layout that misses the layout targets
# ==============================================================
# Faults: the die is square; the six SRAMs over a core of 780 x 780 um
# fill 67% of it; clk and coef_valid are not where the floorplan put
# them and most ports are gone; there is no clock tree or netlist to
# time, so insertion delay and port skew cannot be judged.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wigton_tq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 800000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 786240 N DO 1625 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_coef_bank_0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_coef_bank_1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 253260 ) N ;
    - u_surv_bank_0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 400000 90720 ) FS ;
    - u_surv_bank_1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 400000 309960 ) N ;
    - u_line_buffer.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 600000 ) N ;
    - u_token_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 400000 600000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 400000 799580 ) N ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 420 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - coef_valid ( PIN coef_valid ) + USE SIGNAL ;
END NETS
END DESIGN
