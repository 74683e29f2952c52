# bad floorplan for scripts/check_floorplan.py, cut down from a placed crumhorn_tmu:
# the die, the first and last rows and the 16 macros, with u_sram_high of domain 2 turned
# to N so that its pins face away from its channel. This must fail the macro group:
#   python3 scripts/check_floorplan.py --only macros \
#     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
#     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
#     --placed tests/cases/floorplan_flipped_macro.def
# and it reports "FAIL macros: domain 2: u_sram_low stands N, u_sram_high N, expected N and FS".
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crumhorn_tmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2621280 1746360 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5419 BY 1 STEP 480 0 ;
ROW ROW_440_3 CoreSite 2496480 1674540 N DO 239 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - g_domain\[0\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 1288980 ) FS ;
    - g_domain\[0\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 1535950 ) N ;
    - g_domain\[1\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 884520 ) FS ;
    - g_domain\[1\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 1131490 ) N ;
    - g_domain\[2\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 480060 ) N ;
    - g_domain\[2\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 727030 ) N ;
    - g_domain\[3\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 75600 ) FS ;
    - g_domain\[3\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 130160 322570 ) N ;
    - g_domain\[4\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 1288980 ) FS ;
    - g_domain\[4\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 1535950 ) N ;
    - g_domain\[5\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 884520 ) FS ;
    - g_domain\[5\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 1131490 ) N ;
    - g_domain\[6\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 480060 ) FS ;
    - g_domain\[6\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 727030 ) N ;
    - g_domain\[7\].u_domain.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 75600 ) FS ;
    - g_domain\[7\].u_domain.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1788560 322570 ) N ;
END COMPONENTS
END DESIGN
