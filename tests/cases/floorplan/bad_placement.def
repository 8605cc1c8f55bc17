# Placement that breaks the floorplan targets: a turned SRAM with a flop in its halo,
# three pads in all, link_clk on the west side, no scan chains and tracks on two layers only.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN paut_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2560000 2560000 ) ;
ROW ROW_0 CoreSite 400320 400680 N DO 3688 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 400320 2155680 FS DO 3688 BY 1 STEP 480 0 ;
TRACKS Y 0 DO 6095 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 5333 STEP 480 LAYER Metal2 ;
COMPONENTS 5 ;
    - u_core.u_delay.g_lane\[0\].u_lane.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 600000 1000000 ) E ;
    - u_core.u_xbar.held_q sg13g2_dfrbpq_1 + PLACED ( 590000 1000000 ) N ;
    - u_pad_link_clk sg13g2_IOPadIn + FIXED ( 140000 1000000 ) W ;
    - u_pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 1000000 140000 ) N ;
    - u_pad_vss_0 sg13g2_IOPadVss + FIXED ( 1080000 140000 ) N ;
END COMPONENTS
PINS 1 ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL + FIXED ( 141500 1040000 ) N ;
END PINS
NETS 1 ;
    - link_clk ( PIN link_clk ) ( u_pad_link_clk pad ) + USE SIGNAL ;
END NETS
END DESIGN
