# The derivative's memories with clk, rst_n and scan pins between banks 0 and 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fulmar_mfa_acs8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2148000 1440180 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 4433 BY 1 STEP 480 0 ;
ROW ROW_374 CoreSite 10080 1425060 N DO 4433 BY 1 STEP 480 0 ;

COMPONENTS 12 ;
- u_mfa.u_sample_0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 10080 11340 ) FS ;
- u_mfa.u_sample_1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 10080 282680 ) N ;
- u_mfa.u_sample_2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 10080 966160 ) FS ;
- u_mfa.u_sample_3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 10080 1237500 ) N ;
- u_mfa.u_survivor_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 746940 11340 ) FS ;
- u_mfa.u_survivor_1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1452430 11340 ) FS ;
- u_mfa.u_survivor_2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 746940 1209070 ) N ;
- u_mfa.u_survivor_3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1452430 1209070 ) N ;
- u_mfa.u_record_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1293440 646390 ) FS ;
- u_mfa.u_record_1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1293440 937730 ) N ;
- u_mfa.u_symbol_0.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + PLACED ( 1036640 646390 ) FS ;
- u_mfa.u_symbol_1.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + PLACED ( 1036640 937730 ) N ;
END COMPONENTS

PINS 8 ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 720 100 ) + PLACED ( 0 738150 ) N ;
- rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -720 -100 ) ( 0 100 ) + PLACED ( 2148000 890190 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -720 ) ( 100 0 ) + PLACED ( 728640 1440180 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 1451520 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 1434240 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 1433280 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 1443840 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 1444800 0 ) N ;
END PINS

NETS 8 ;
- smp_valid ( PIN smp_valid ) ;
- rec_valid ( PIN rec_valid ) ;
- ring_clk ( PIN ring_clk ) ;
- clk ( PIN clk ) ;
- rst_n ( PIN rst_n ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
