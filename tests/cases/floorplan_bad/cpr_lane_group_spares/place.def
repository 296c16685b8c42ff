# ============================================================================
# place.def
# Lane group placement whose spare cells break their plan
# ============================================================================
# One full grid cluster sits at the west end of the rows and one short ring
# cluster (two flops and a tie) near the middle, 15 um east of the box of the
# ring registers grown by 10 um, so the east end of the rows lies 27 um from
# the nearer cluster. A stray tie is named spare_grid_1. The spares make up
# most of the cell area. The grid cluster's first tie holds 17 inputs and
# its inverter spare_grid_0_21 drives the ring register. Spare flop
# spare_ring_0_0 takes clk on chain 0, and spare_ring_0_1 has no scan enable.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_lane_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1072 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
- spare_grid_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2052 1080 ) FS ;
- spare_grid_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3402 1080 ) FS ;
- spare_grid_0_2 AO22x1_ASAP7_75t_R + PLACED ( 4752 1080 ) FS ;
- spare_grid_0_3 AO22x1_ASAP7_75t_R + PLACED ( 5238 1080 ) FS ;
- spare_grid_0_4 AO22x1_ASAP7_75t_R + PLACED ( 5724 1080 ) FS ;
- spare_grid_0_5 AO22x1_ASAP7_75t_R + PLACED ( 6210 1080 ) FS ;
- spare_grid_0_6 NAND2xp5_ASAP7_75t_R + PLACED ( 6696 1080 ) FS ;
- spare_grid_0_7 NAND2xp5_ASAP7_75t_R + PLACED ( 6912 1080 ) FS ;
- spare_grid_0_8 NAND2xp5_ASAP7_75t_R + PLACED ( 7128 1080 ) FS ;
- spare_grid_0_9 NAND2xp5_ASAP7_75t_R + PLACED ( 7344 1080 ) FS ;
- spare_grid_0_10 NOR2xp67_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
- spare_grid_0_11 NOR2xp67_ASAP7_75t_R + PLACED ( 7884 1080 ) FS ;
- spare_grid_0_12 NOR2xp67_ASAP7_75t_R + PLACED ( 8208 1080 ) FS ;
- spare_grid_0_13 NOR2xp67_ASAP7_75t_R + PLACED ( 8532 1080 ) FS ;
- spare_grid_0_14 AOI21xp5_ASAP7_75t_R + PLACED ( 8856 1080 ) FS ;
- spare_grid_0_15 AOI21xp5_ASAP7_75t_R + PLACED ( 9126 1080 ) FS ;
- spare_grid_0_16 OAI21xp5_ASAP7_75t_R + PLACED ( 9396 1080 ) FS ;
- spare_grid_0_17 OAI21xp5_ASAP7_75t_R + PLACED ( 9666 1080 ) FS ;
- spare_grid_0_18 AOI22xp5_ASAP7_75t_R + PLACED ( 9936 1080 ) FS ;
- spare_grid_0_19 AOI22xp5_ASAP7_75t_R + PLACED ( 10260 1080 ) FS ;
- spare_grid_0_20 XOR2xp5_ASAP7_75t_R + PLACED ( 10584 1080 ) FS ;
- spare_grid_0_21 INVx2_ASAP7_75t_R + PLACED ( 11070 1080 ) FS ;
- spare_grid_0_22 INVx2_ASAP7_75t_R + PLACED ( 11286 1080 ) FS ;
- spare_grid_0_23 INVx2_ASAP7_75t_R + PLACED ( 11502 1080 ) FS ;
- spare_grid_0_24 INVx2_ASAP7_75t_R + PLACED ( 11718 1080 ) FS ;
- spare_grid_0_25 BUFx2_ASAP7_75t_R + PLACED ( 11934 1080 ) FS ;
- spare_grid_0_26 BUFx4_ASAP7_75t_R + PLACED ( 12204 1080 ) FS ;
- spare_grid_0_27 TIEHIx1_ASAP7_75t_R + PLACED ( 12582 1080 ) FS ;
- spare_grid_0_28 TIELOx1_ASAP7_75t_R + PLACED ( 12744 1080 ) FS ;
- spare_grid_0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 12906 1080 ) FS ;
- spare_grid_0_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 13068 1080 ) FS ;
- spare_grid_0_tie2 TIELOx1_ASAP7_75t_R + PLACED ( 13230 1080 ) FS ;
- spare_grid_0_tie3 TIELOx1_ASAP7_75t_R + PLACED ( 13392 1080 ) FS ;
- spare_grid_1 TIELOx1_ASAP7_75t_R + PLACED ( 13554 1080 ) FS ;
- spare_ring_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 29970 1350 ) N ;
- spare_ring_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 31320 1350 ) N ;
- spare_ring_0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 32670 1350 ) N ;
- u_ring_node.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 4236 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20216 4236 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20432 4236 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20648 4236 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20864 4236 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 21080 4236 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 21296 4236 ) N ;
END PINS
NETS 16 ;
- spare_grid_0_tie0_L ( spare_grid_0_tie0 L ) ( spare_grid_0_0 D ) ( spare_grid_0_1 D ) ( spare_grid_0_2 A1 ) ( spare_grid_0_2 A2 ) ( spare_grid_0_2 B1 ) ( spare_grid_0_2 B2 ) ( spare_grid_0_3 A1 ) ( spare_grid_0_3 A2 ) ( spare_grid_0_3 B1 ) ( spare_grid_0_3 B2 ) ( spare_grid_0_4 A1 ) ( spare_grid_0_4 A2 ) ( spare_grid_0_4 B1 ) ( spare_grid_0_4 B2 ) ( spare_grid_0_5 A1 ) ( spare_grid_0_5 A2 ) ( spare_grid_0_5 B1 ) ;
- spare_grid_0_tie1_L ( spare_grid_0_tie1 L ) ( spare_grid_0_5 B2 ) ( spare_grid_0_6 A ) ( spare_grid_0_6 B ) ( spare_grid_0_7 A ) ( spare_grid_0_7 B ) ( spare_grid_0_8 A ) ( spare_grid_0_8 B ) ( spare_grid_0_9 A ) ( spare_grid_0_9 B ) ( spare_grid_0_10 A ) ( spare_grid_0_10 B ) ( spare_grid_0_11 A ) ( spare_grid_0_11 B ) ( spare_grid_0_12 A ) ( spare_grid_0_12 B ) ( spare_grid_0_13 A ) ;
- spare_grid_0_tie2_L ( spare_grid_0_tie2 L ) ( spare_grid_0_13 B ) ( spare_grid_0_14 A1 ) ( spare_grid_0_14 A2 ) ( spare_grid_0_14 B ) ( spare_grid_0_15 A1 ) ( spare_grid_0_15 A2 ) ( spare_grid_0_15 B ) ( spare_grid_0_16 A1 ) ( spare_grid_0_16 A2 ) ( spare_grid_0_16 B ) ( spare_grid_0_17 A1 ) ( spare_grid_0_17 A2 ) ( spare_grid_0_17 B ) ( spare_grid_0_18 A1 ) ( spare_grid_0_18 A2 ) ( spare_grid_0_18 B1 ) ;
- spare_grid_0_tie3_L ( spare_grid_0_tie3 L ) ( spare_grid_0_18 B2 ) ( spare_grid_0_19 A1 ) ( spare_grid_0_19 A2 ) ( spare_grid_0_19 B1 ) ( spare_grid_0_19 B2 ) ( spare_grid_0_20 A ) ( spare_grid_0_20 B ) ( spare_grid_0_21 A ) ( spare_grid_0_22 A ) ( spare_grid_0_23 A ) ( spare_grid_0_24 A ) ( spare_grid_0_25 A ) ( spare_grid_0_26 A ) ;
- spare_ring_0_tie0_L ( spare_ring_0_tie0 L ) ( spare_ring_0_0 D ) ( spare_ring_0_1 D ) ;
- spare_output ( spare_grid_0_21 Y ) ( u_ring_node.state_q\[0\]$_DFF_P_ D ) ;
- clk ( PIN clk ) ( spare_grid_0_0 CLK ) ( spare_grid_0_1 CLK ) ( spare_ring_0_0 CLK ) ;
- ring_clk ( PIN ring_clk ) ( u_ring_node.state_q\[0\]$_DFF_P_ CLK ) ( spare_ring_0_1 CLK ) ;
- scan_en ( PIN scan_en ) ( spare_grid_0_0 SE ) ( spare_grid_0_1 SE ) ( spare_ring_0_0 SE ) ( u_ring_node.state_q\[0\]$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( spare_grid_0_0 SI ) ;
- chain_0_0 ( spare_grid_0_0 QN ) ( spare_grid_0_1 SI ) ;
- chain_0_1 ( spare_grid_0_1 QN ) ( spare_ring_0_0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( spare_ring_0_0 QN ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_ring_node.state_q\[0\]$_DFF_P_ SI ) ;
- chain_7_0 ( u_ring_node.state_q\[0\]$_DFF_P_ QN ) ( spare_ring_0_1 SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ( spare_ring_0_1 QN ) ;
END NETS
END DESIGN
