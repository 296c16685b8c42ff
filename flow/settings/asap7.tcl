# ============================================================================
# asap7.tcl
# Kit files, cells and layers for every level
# ============================================================================

set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR      $PLATFORM_DIR/lib/NLDM

# ============================================================================
# Views
# ============================================================================

set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF   [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
]

# Cells by corner, three threshold flavours each; synthesis and placement
# take the slow corner.
foreach corner {ss tt ff} {
  set tag [string toupper $corner]
  set CORNER_LIBS($corner) {}
  foreach flavour {RVT LVT SLVT} {
    lappend CORNER_LIBS($corner) \
      $LIB_DIR/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $LIB_DIR/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
}
set LIB_FILES $CORNER_LIBS(ss)

# SRAM macros, typical view only, which serves every corner
set SRAM_LEF [list \
  $PLATFORM_DIR/lef/fakeram_256x64.lef \
  $PLATFORM_DIR/lef/fakeram7_256x32.lef \
]
set SRAM_LIB [list \
  $LIB_DIR/fakeram_256x64.lib \
  $LIB_DIR/fakeram7_256x32.lib \
]

# ============================================================================
# Cells
# ============================================================================

set PLACE_SITE    asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R

# DFFHQx4 has no scan twin and the scan flops come only from the swap.
set DONT_USE_CELLS {*DFFHQx4_* *DFFLQ* *SDF* *ICG* *DHL* *DLL* *xp33_*}

# Scan flop for each functional flop, by drive
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Partition chains start at scan port 0.
set SCAN_CHAIN_FIRST 0

# ============================================================================
# Spare cells
# ============================================================================

# One spare cluster: cell and count. ASAP7 has no 2:1 multiplexer; AO22 with
# a spare inverter on the select serves as one.
set SPARE_CELLS {
  SDFHx1_ASAP7_75t_R    2
  AO22x1_ASAP7_75t_R    4
  NAND2xp5_ASAP7_75t_R  4
  NOR2xp67_ASAP7_75t_R  4
  AOI21xp5_ASAP7_75t_R  2
  OAI21xp5_ASAP7_75t_R  2
  AOI22xp5_ASAP7_75t_R  2
  XOR2xp5_ASAP7_75t_R   1
  INVx2_ASAP7_75t_R     4
  BUFx2_ASAP7_75t_R     1
  BUFx4_ASAP7_75t_R     1
  TIEHIx1_ASAP7_75t_R   1
  TIELOx1_ASAP7_75t_R   1
}

# Tie cells that hold the spares' inputs low, inputs on each
set SPARE_TIE        TIELOx1_ASAP7_75t_R
set SPARE_TIE_FANOUT 16

# ============================================================================
# Grid and rows
# ============================================================================

# Row height 0.27 um; outlines snap to whole rows and M3 to M5 tracks.
set ROW_HEIGHT   0.27
set WIDTH_STEP   0.432
set HEIGHT_STEP  2.16
set CORE_MARGIN  1.08

# ============================================================================
# Clock tree and repair
# ============================================================================

# Port buffer of every level
set PORT_BUFFER BUFx4_ASAP7_75t_R

# Low-threshold buffers keep the insertion delay short; the flops are mostly
# regular threshold, and the tree holds few cells.
set CTS_BUFFERS     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L

# ============================================================================
# Routing, fill and layout
# ============================================================================

set RCX_RULES  $PLATFORM_DIR/rcx_patterns.rules
# Each threshold flavour needs fillers of its own implant.
set FILL_CELLS {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set LAYER_MAP  $PLATFORM_DIR/KLayout/asap7.lyt
set SC_GDS [list \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds \
]

# ============================================================================
# Rows and signal layers
# ============================================================================

# Tap spacing and the signal floor
set TAP_DISTANCE      25
set MIN_ROUTING_LAYER M2
