VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fulmar_mfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 600000 ) ;

ROW ROW_0 CoreSite 20160 20160 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 23940 FS DO 63 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 27720 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 31500 FS DO 63 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 35280 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 39060 FS DO 63 BY 1 STEP 480 0 ;

COMPONENTS 13 ;
- u_symbol_0 RM_IHPSG13_1P_512x16_c2_bm_bist + PLACED ( 100000 40000 ) W ;
- u_symbol_1 RM_IHPSG13_1P_512x16_c2_bm_bist + PLACED ( 305000 40000 ) N ;
- ff_0 sg13g2_sdfrbp_1 + PLACED ( 20160 20160 ) N ;
- ff_1 sg13g2_sdfrbp_1 + PLACED ( 20160 23940 ) FS ;
- ff_2 sg13g2_sdfrbp_1 + PLACED ( 20160 27720 ) N ;
- ff_3 sg13g2_sdfrbp_1 + PLACED ( 20160 31500 ) FS ;
- ff_4 sg13g2_sdfrbp_1 + PLACED ( 20160 35280 ) N ;
- ff_5 sg13g2_sdfrbp_1 + PLACED ( 20160 39060 ) FS ;
- ff_6 sg13g2_sdfrbp_1 + PLACED ( 30240 20160 ) N ;
- ff_7 sg13g2_sdfrbp_1 + PLACED ( 30240 23940 ) FS ;
- buf_0 sg13g2_buf_4 + PLACED ( 90000 100000 ) N ;
- tie_0 sg13g2_tielo + PLACED ( 40320 27720 ) N ;
- tie_1 sg13g2_tiehi + PLACED ( 40320 31500 ) FS ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 150000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 151000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 152000 0 ) N ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 150000 600000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 153000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 160000 0 ) N ;
END PINS

NETS 8 ;
- clk ( PIN clk ) ( ff_0 CLK ) ( ff_1 CLK ) ( ff_2 CLK ) ( ff_3 CLK ) ( ff_4 CLK ) ( ff_5 CLK ) ( ff_6 CLK ) ( ff_7 CLK ) ;
- rst_n ( PIN rst_n ) ( ff_0 RESET_B ) ( ff_1 RESET_B ) ;
- scan_en ( PIN scan_en ) ( ff_0 SCE ) ( ff_1 SCE ) ;
- smp_valid ( PIN smp_valid ) ( buf_0 A ) ;
- scan_in[0] ( PIN scan_in[0] ) ( ff_0 SCD ) ;
- chain_0 ( ff_0 Q ) ( ff_1 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( ff_1 Q )
  + ROUTED TopMetal2 ( 160000 1000 ) ( 160000 20000 ) ;
- held_low ( tie_0 L_LO ) ( ff_2 SCD ) ( ff_3 SCD ) ( ff_4 SCD ) ( ff_5 SCD ) ( ff_6 SCD ) ( ff_7 SCD ) ;
END NETS

END DESIGN
