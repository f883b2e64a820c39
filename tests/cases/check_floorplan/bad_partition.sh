#!/bin/sh
# Writes the bad partition DEF of the fail tests to standard output: a hand-written floorplan that breaks each
# floorplan rule, far too small a layout to route
cat <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxbf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1008000 1232280 ) ;
ROW ROW_0 CoreSite 1920 3780 FS DO 2092 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 614000 N DO 2092 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_fifo0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1920 1109720 ) N ;
    - u_fifo1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1920 613670 ) N ;
    - u_fifo2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1920 493000 ) N ;
    - u_fifo3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1920 3780 ) FS ;
    - u_lane0_reg sg13g2_sdfrbpq_1 + PLACED ( 800000 800000 ) N ;
END COMPONENTS
PINS 4 ;
    - chan_in_data[0] + NET chan_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -105 ) ( 360 105 )
        + PLACED ( 360 800100 ) N ;
    - chan_out_data[0] + NET chan_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -105 ) ( 360 105 )
        + PLACED ( 1007640 802200 ) N ;
    - sum_in_data[0] + NET sum_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -105 ) ( 360 105 )
        + PLACED ( 1007640 300000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -360 ) ( 105 360 )
        + PLACED ( 100000 1231920 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 9180 3560 ) ( 9180 1228720 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 36720 3560 ) ( 36720 1228720 ) ;
END SPECIALNETS
END DESIGN
EOF
