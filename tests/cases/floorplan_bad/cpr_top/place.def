# ============================================================================
# place.def
# Top placement with control registers off their region
# ============================================================================
# The partitions stand as planned. Of the four control registers, the
# scheduler's stands in the region and its group, the reset register stands in
# the region outside the group, and the burst counter and pilot seed are group
# members placed north of the band and across the region's east edge. Ports
# and scan chains are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410400 205200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7560 BY 1 STEP 54 0 ;
REGIONS 1 ;
- control ( 1080 82080 ) ( 23192 125280 ) ;
END REGIONS
COMPONENTS 11 ;
- u_lane_group_0 cpr_lane_group + FIXED ( 12096 133920 ) N ;
- u_lane_group_1 cpr_lane_group + FIXED ( 209520 133920 ) N ;
- u_lane_group_2 cpr_lane_group + FIXED ( 12096 8664 ) FS ;
- u_lane_group_3 cpr_lane_group + FIXED ( 209520 8664 ) FS ;
- u_loop cpr_loop + FIXED ( 24192 82080 ) N ;
- u_scheduler.grant_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5022 82080 ) N ;
- u_reset.core_rst_n_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6048 82350 ) FS ;
- u_registers.bursts_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 199800 ) N ;
- u_pilot_gen.seed_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22518 99900 ) N ;
- rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 8046 82080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 205200 205116 ) N ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( u_scheduler.grant_q\[0\]$_DFF_P_ CLK ) ( u_reset.core_rst_n_q$_DFF_P_ CLK ) ;
END NETS
GROUPS 1 ;
- control u_scheduler.grant_q\[0\]$_DFF_P_ rebuffer1
    u_registers.bursts_q\[0\]$_SDFFE_PP0P_ u_pilot_gen.seed_q\[0\]$_DFF_P_ + REGION control ;
END GROUPS
END DESIGN
