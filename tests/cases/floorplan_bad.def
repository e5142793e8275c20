# ==============================================================================
# floorplan_bad.def : hand-written layout with floorplan and scan faults
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mctl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1000000 ) ( 1500000 1000000 ) ( 1500000 400000 ) ( 975000 400000 ) ( 975000 0 ) ;
ROW ROW_0 CoreSite 17760 18900 N DO 1957 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 17760 977320 FS DO 3051 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_rpath.u_rbuf_hi.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 17760 844350 ) N ;
    - u_rpath.u_rbuf_lo.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 17760 667380 ) N ;
    - u_wpath.u_wbuf_hi.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 17760 469410 ) N ;
    - u_wpath.u_wbuf_lo.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 17760 271440 ) E ;
    - u_scrub.u_event_log.u_ram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 885760 418900 ) FS ;
    - u_wpath.u_wbuf_tag.u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1062290 598680 ) FS ;
    - u_scrub.u_ce_table.u_ram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1245440 796650 ) FS ;
    - u_axi.r_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800000 900000 ) N ;
    - u_axi.r_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 820000 900000 ) N ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 840000 900000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 830000 1000000 ) S ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 100000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 110000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 120000 ) E ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 17760 783350 ) ( 720590 844350 ) ;
END BLOCKAGES
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_axi.r_q\[0\]$_DFF_PP0_ CLK ) ( u_axi.r_q\[1\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_axi.r_q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_axi.r_q[0] ( u_axi.r_q\[0\]$_DFF_PP0_ Q ) ( u_axi.r_q\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_axi.r_q[1] ( u_axi.r_q\[1\]$_DFF_PP0_ Q ) ( scan_out_gate_0 A ) ( PIN axi_rdata[0] ) + USE SIGNAL
      + ROUTED TopMetal1 ( 820000 900000 ) ( 820000 990000 ) ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 X ) + USE SIGNAL ;
END NETS
END DESIGN
