# ============================================================================
# place.def
# Loop partition placement that breaks its floorplan
# ============================================================================
# SRAM A faces west (R0) and SRAM B stands off the north edge; the SRAMs
# stand in the middle, with rows under them; desc_valid stands on the west
# edge on M7; scan chain 0 holds a ring_clk flop and chain 1 is missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_loop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 45360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2203 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2203 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 2203 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_state_store.g_sram\[0\].u_sram.u_ram fakeram_256x64 + FIRM ( 20736 3360 ) N ;
- u_state_store.g_sram\[1\].u_sram.u_ram fakeram_256x64 + FIRM ( 43504 1360 ) N ;
- u_state_store.g_sram\[2\].u_sram.u_ram fakeram_256x64 + FIRM ( 60224 3360 ) N ;
- u_desc_store.u_sram.u_ram fakeram7_256x32 + FIRM ( 82992 3360 ) FN ;
- reg_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) FS ;
- reg_b SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) FS ;
- reg_ring SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) FS ;
- reg_c SDFHx1_ASAP7_75t_R + PLACED ( 8000 1350 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 30000 45276 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 30096 45276 ) N ;
- burst_load + NET burst_load + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 31000 45276 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 32000 45276 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 33000 45276 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 34000 45276 ) N ;
- desc_valid + NET desc_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -12 0 ) ( 12 84 ) + PLACED ( 0 20000 ) E ;
- grad0_valid + NET grad0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 10000 45276 ) N ;
- tap2_mod + NET tap2_mod + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 90000 45276 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) ;
- ring_clk ( PIN ring_clk ) ( reg_ring CLK ) ;
- scan_en ( PIN scan_en ) ( reg_a SE ) ( reg_b SE ) ( reg_ring SE ) ( reg_c SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( reg_a SI ) ;
- chain_a ( reg_a QN ) ( reg_ring SI ) ;
- chain_b ( reg_ring QN ) ( reg_b SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( reg_b QN ) ;
- burst_load ( PIN burst_load ) ( reg_c D ) ;
- grad0_valid ( PIN grad0_valid ) ( reg_a D ) ;
END NETS
END DESIGN
