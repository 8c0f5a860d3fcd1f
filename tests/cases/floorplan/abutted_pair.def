VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 1100000 ) ;
COMPONENTS 9 ;
    - beam0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 896970 ) FS ;
    - beam1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 760000 ) N ;
    - beam2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 556970 ) FS ;
    - beam3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 420000 ) N ;
    - slot0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 960 138780 ) FS ;
    - slot1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 960 20000 ) N ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 820000 100000 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 820000 103780 ) FS ;
    - enable sg13g2_buf_1 + PLACED ( 840000 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -820 ) ( 5000 820 )
        + FIXED ( 400000 1099180 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -5000 -820 ) ( 5000 820 )
        + FIXED ( 450000 1099180 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 899640 12000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 899640 12840 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 899640 17040 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 899640 17880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 899640 18720 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 899640 19560 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( first RESET_B ) ( second RESET_B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable A ) + USE SIGNAL ;
    - scan_enable ( enable X ) ( first SCE ) ( second SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( second SCD ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second Q ) + USE SIGNAL ;
END NETS
END DESIGN
