# ============================================================================
# place.def
# Loop placement with a used spare left off its list
# ============================================================================
# One config cluster takes a change in metal. AO22 spare_config_0_2 ANDs two
# register outputs (B1 and B2 stay tied) into spare flop spare_config_0_0,
# whose output the inverter spare_config_0_21 takes to a config register.
# used.txt lists the AO22 and the flop but not the inverter, and lists
# NAND2 spare_config_0_6, which is still on its tie. A logic buffer input
# held by the cluster's last tie is allowed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_loop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 332 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
- spare_config_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2052 1080 ) FS ;
- spare_config_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3402 1080 ) FS ;
- spare_config_0_2 AO22x1_ASAP7_75t_R + PLACED ( 4752 1080 ) FS ;
- spare_config_0_3 AO22x1_ASAP7_75t_R + PLACED ( 5238 1080 ) FS ;
- spare_config_0_4 AO22x1_ASAP7_75t_R + PLACED ( 5724 1080 ) FS ;
- spare_config_0_5 AO22x1_ASAP7_75t_R + PLACED ( 6210 1080 ) FS ;
- spare_config_0_6 NAND2xp5_ASAP7_75t_R + PLACED ( 6696 1080 ) FS ;
- spare_config_0_7 NAND2xp5_ASAP7_75t_R + PLACED ( 6912 1080 ) FS ;
- spare_config_0_8 NAND2xp5_ASAP7_75t_R + PLACED ( 7128 1080 ) FS ;
- spare_config_0_9 NAND2xp5_ASAP7_75t_R + PLACED ( 7344 1080 ) FS ;
- spare_config_0_10 NOR2xp67_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
- spare_config_0_11 NOR2xp67_ASAP7_75t_R + PLACED ( 7884 1080 ) FS ;
- spare_config_0_12 NOR2xp67_ASAP7_75t_R + PLACED ( 8208 1080 ) FS ;
- spare_config_0_13 NOR2xp67_ASAP7_75t_R + PLACED ( 8532 1080 ) FS ;
- spare_config_0_14 AOI21xp5_ASAP7_75t_R + PLACED ( 8856 1080 ) FS ;
- spare_config_0_15 AOI21xp5_ASAP7_75t_R + PLACED ( 9126 1080 ) FS ;
- spare_config_0_16 OAI21xp5_ASAP7_75t_R + PLACED ( 9396 1080 ) FS ;
- spare_config_0_17 OAI21xp5_ASAP7_75t_R + PLACED ( 9666 1080 ) FS ;
- spare_config_0_18 AOI22xp5_ASAP7_75t_R + PLACED ( 9936 1080 ) FS ;
- spare_config_0_19 AOI22xp5_ASAP7_75t_R + PLACED ( 10260 1080 ) FS ;
- spare_config_0_20 XOR2xp5_ASAP7_75t_R + PLACED ( 10584 1080 ) FS ;
- spare_config_0_21 INVx2_ASAP7_75t_R + PLACED ( 11070 1080 ) FS ;
- spare_config_0_22 INVx2_ASAP7_75t_R + PLACED ( 11286 1080 ) FS ;
- spare_config_0_23 INVx2_ASAP7_75t_R + PLACED ( 11502 1080 ) FS ;
- spare_config_0_24 INVx2_ASAP7_75t_R + PLACED ( 11718 1080 ) FS ;
- spare_config_0_25 BUFx2_ASAP7_75t_R + PLACED ( 11934 1080 ) FS ;
- spare_config_0_26 BUFx4_ASAP7_75t_R + PLACED ( 12204 1080 ) FS ;
- spare_config_0_27 TIEHIx1_ASAP7_75t_R + PLACED ( 12582 1080 ) FS ;
- spare_config_0_28 TIELOx1_ASAP7_75t_R + PLACED ( 12744 1080 ) FS ;
- spare_config_0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 12906 1080 ) FS ;
- spare_config_0_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 13068 1080 ) FS ;
- spare_config_0_tie2 TIELOx1_ASAP7_75t_R + PLACED ( 13230 1080 ) FS ;
- spare_config_0_tie3 TIELOx1_ASAP7_75t_R + PLACED ( 13392 1080 ) FS ;
- u_config.mode_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2052 1350 ) N ;
- u_config.enable_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3402 1350 ) N ;
- u_regs.select_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4752 1350 ) N ;
- u_regs.rebuffer_0 BUFx2_ASAP7_75t_R + PLACED ( 6102 1350 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
END COMPONENTS
NETS 9 ;
- spare_config_0_low0 ( spare_config_0_tie0 L ) ( spare_config_0_1 D ) ( spare_config_0_2 B1 ) ( spare_config_0_2 B2 ) ( spare_config_0_3 A1 ) ( spare_config_0_3 A2 ) ( spare_config_0_3 B1 ) ( spare_config_0_3 B2 ) ( spare_config_0_4 A1 ) ( spare_config_0_4 A2 ) ( spare_config_0_4 B1 ) ( spare_config_0_4 B2 ) ( spare_config_0_5 A1 ) ( spare_config_0_5 A2 ) ;
- spare_config_0_low1 ( spare_config_0_tie1 L ) ( spare_config_0_5 B1 ) ( spare_config_0_5 B2 ) ( spare_config_0_6 A ) ( spare_config_0_6 B ) ( spare_config_0_7 A ) ( spare_config_0_7 B ) ( spare_config_0_8 A ) ( spare_config_0_8 B ) ( spare_config_0_9 A ) ( spare_config_0_9 B ) ( spare_config_0_10 A ) ( spare_config_0_10 B ) ( spare_config_0_11 A ) ( spare_config_0_11 B ) ( spare_config_0_12 A ) ( spare_config_0_12 B ) ;
- spare_config_0_low2 ( spare_config_0_tie2 L ) ( spare_config_0_13 A ) ( spare_config_0_13 B ) ( spare_config_0_14 A1 ) ( spare_config_0_14 A2 ) ( spare_config_0_14 B ) ( spare_config_0_15 A1 ) ( spare_config_0_15 A2 ) ( spare_config_0_15 B ) ( spare_config_0_16 A1 ) ( spare_config_0_16 A2 ) ( spare_config_0_16 B ) ( spare_config_0_17 A1 ) ( spare_config_0_17 A2 ) ( spare_config_0_17 B ) ( spare_config_0_18 A1 ) ( spare_config_0_18 A2 ) ;
- spare_config_0_low3 ( spare_config_0_tie3 L ) ( spare_config_0_18 B1 ) ( spare_config_0_18 B2 ) ( spare_config_0_19 A1 ) ( spare_config_0_19 A2 ) ( spare_config_0_19 B1 ) ( spare_config_0_19 B2 ) ( spare_config_0_20 A ) ( spare_config_0_20 B ) ( spare_config_0_22 A ) ( spare_config_0_23 A ) ( spare_config_0_24 A ) ( spare_config_0_25 A ) ( spare_config_0_26 A ) ( u_regs.rebuffer_0 A ) ;
- mode ( u_config.mode_q\[0\]$_DFF_P_ QN ) ( spare_config_0_2 A1 ) ;
- select ( u_regs.select_q\[0\]$_DFF_P_ QN ) ( spare_config_0_2 A2 ) ;
- hold_next ( spare_config_0_2 Y ) ( spare_config_0_0 D ) ;
- hold ( spare_config_0_0 QN ) ( spare_config_0_21 A ) ;
- hold_n ( spare_config_0_21 Y ) ( u_config.enable_q\[0\]$_DFF_P_ D ) ;
END NETS
END DESIGN
