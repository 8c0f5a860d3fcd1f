VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;
COMPONENTS 42 ;
    - spare_c00_inv_2_0 sg13g2_inv_2 + PLACED ( 60000 40000 ) N ;
    - spare_c00_inv_2_1 sg13g2_inv_2 + PLACED ( 60000 43780 ) N ;
    - spare_c00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 60000 47560 ) N ;
    - spare_c00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 60000 51340 ) N ;
    - spare_c00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 60000 55120 ) N ;
    - spare_c00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 60000 58900 ) N ;
    - spare_c00_a21oi_1 sg13g2_a21oi_1 + PLACED ( 60000 62680 ) N ;
    - spare_c00_o21ai_1 sg13g2_o21ai_1 + PLACED ( 60000 66460 ) N ;
    - spare_c00_mux2_1 sg13g2_mux2_1 + PLACED ( 60000 70240 ) N ;
    - spare_c00_xor2_1 sg13g2_xor2_1 + PLACED ( 60000 74020 ) N ;
    - spare_c00_buf_4 sg13g2_buf_4 + PLACED ( 80160 40000 ) N ;
    - spare_c00_sdfrbp_1_0 sg13g2_sdfrbp_1 + PLACED ( 80160 43780 ) N ;
    - spare_c00_sdfrbp_1_1 sg13g2_sdfrbp_1 + PLACED ( 80160 47560 ) N ;
    - spare_c00_antennanp_0 sg13g2_antennanp + PLACED ( 80160 51340 ) N ;
    - spare_c00_antennanp_1 sg13g2_antennanp + PLACED ( 80160 55120 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + PLACED ( 80160 58900 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + PLACED ( 80160 62680 ) N ;
    - spare_c00_tielo_2 sg13g2_tielo + PLACED ( 80160 66460 ) N ;
    - spare_c00_tielo_3 sg13g2_tielo + PLACED ( 80160 70240 ) N ;
    - spare_c00_tiehi sg13g2_tiehi + PLACED ( 80160 74020 ) N ;
    - spare_c01_inv_2_0 sg13g2_inv_2 + PLACED ( 200000 40000 ) N ;
    - spare_c01_inv_2_1 sg13g2_inv_2 + PLACED ( 200000 43780 ) N ;
    - spare_c01_nand2_1_0 sg13g2_nand2_1 + PLACED ( 200000 47560 ) N ;
    - spare_c01_nand2_1_1 sg13g2_nand2_1 + PLACED ( 200000 51340 ) N ;
    - spare_c01_nor2_1_0 sg13g2_nor2_1 + PLACED ( 200000 55120 ) N ;
    - spare_c01_nor2_1_1 sg13g2_nor2_1 + PLACED ( 200000 58900 ) N ;
    - spare_c01_a21oi_1 sg13g2_a21oi_1 + PLACED ( 200000 62680 ) N ;
    - spare_c01_o21ai_1 sg13g2_o21ai_1 + PLACED ( 200000 66460 ) N ;
    - spare_c01_xor2_1 sg13g2_xor2_1 + PLACED ( 200000 74020 ) N ;
    - spare_c01_buf_4 sg13g2_buf_4 + PLACED ( 220160 40000 ) N ;
    - spare_c01_sdfrbp_1_0 sg13g2_sdfrbp_1 + PLACED ( 220160 43780 ) N ;
    - spare_c01_sdfrbp_1_1 sg13g2_sdfrbp_1 + PLACED ( 220160 47560 ) N ;
    - spare_c01_antennanp_0 sg13g2_antennanp + PLACED ( 220160 51340 ) N ;
    - spare_c01_antennanp_1 sg13g2_antennanp + PLACED ( 220160 55120 ) N ;
    - spare_c01_tielo_0 sg13g2_tielo + PLACED ( 220160 58900 ) N ;
    - spare_c01_tielo_1 sg13g2_tielo + PLACED ( 220160 62680 ) N ;
    - spare_c01_tielo_2 sg13g2_tielo + PLACED ( 220160 66460 ) N ;
    - spare_c01_tielo_3 sg13g2_tielo + PLACED ( 220160 70240 ) N ;
    - spare_c01_tiehi sg13g2_tiehi + PLACED ( 220160 74020 ) N ;
    - u_a sg13g2_nand2_1 + PLACED ( 20000 20000 ) N ;
    - u_b sg13g2_nand2_1 + PLACED ( 150000 60000 ) N ;
    - u_c sg13g2_nand2_1 + PLACED ( 280000 100000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
