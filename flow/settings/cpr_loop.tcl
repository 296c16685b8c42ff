# ============================================================================
# cpr_loop.tcl
# Loop partition settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set CORE_UTILIZATION  $LOOP_UTILIZATION
set MAX_ROUTING_LAYER M6

# ============================================================================
# Macros
# ============================================================================

# SRAMs from west to east. Those facing their pins east (MY) stand at the
# west end of the band and those facing west (R0) at the east end, so every
# SRAM's pins face the middle. The tap stores and the descriptor store are
# read and written only at burst start and end. The outer SRAM of each end
# keeps a channel for its pins.
set MACRO_ORDER {
  *state_store*0* MY
  *desc_store*    MY
  *state_store*1* R0
  *state_store*2* R0
}
set MACRO_PIN_CHANNEL 6.048

# Rows closer than this to an SRAM are cut, which also blocks the rows under
# the SRAMs.
set MACRO_HALO_X 1.0
set MACRO_HALO_Y 2.4

# ============================================================================
# Power grid
# ============================================================================

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins.
set GRID_PIN_LAYER M6
set GRID_STRAPS {
  M5 0.12  0.072 5.4 1.5
  M6 0.288 0.096 5.4 0.513
}

# The SRAMs' M4 supply pins get M5 straps of their own, joined to the M6
# straps that cross them.
set GRID_MACROS {
  {fakeram_256x64 fakeram7_256x32} {M5 0.12 0.072 5.4 1.5} {M4 M5 M5 M6}
}

# ============================================================================
# Pins
# ============================================================================

set PIN_LAYER_SIDE M4
set PIN_LAYER_END  M5
set PIN_PITCH_END  0.096

# Lane group pins face the matching lane group across the channel: groups 0
# and 1 on the north edge, the mirrored groups 2 and 3 on the south edge.
set PIN_GROUPS {
  0 north {^tap0_ ^grad0_}
  1 north {^tap1_ ^grad1_}
  2 south {^tap2_ ^grad2_}
  3 south {^tap3_ ^grad3_}
}

# The top's control logic sits west of the band; its burst_ and desc_ pins
# come in north, just east of the west SRAMs. Clocks, resets and ring come
# in north as well, above the clock trees' root buffers and the ring node
# (x 155 to 165 um, R13). At 0.3 of the edge the clock pins stood 52 and
# 73 um from their root buffers; the timing view times that wire from an
# ideal source at the port, and the top's driver charged it 2.3 ps slower
# (R13 probes), so the partition's registers ended past its view at FF.
set PIN_SIDES {
  north 0.1  {^burst_ ^desc_}
  north 0.44 {^clk$ ^ring_clk$ ^rst_n$ ^ring_rst_n$ ^ring_in_ ^ring_out_ ^scan_en$}
}
set SCAN_RING_PINS 0.44

# Scan pins keep a micron from every other pin. Placed at the end of a
# packed row of tap pins (scan_in[1], R09), a scan pin met the abstract's
# edge detail of its neighbour's wire, and the top's router left a marker
# at it.
set SCAN_PIN_CLEARANCE 1.0

# ============================================================================
# Scan
# ============================================================================

set SCAN_CHAIN_CLOCKS  {clk clk clk clk clk ring_clk}
set SCAN_MAX_LENGTH    2000
set SCAN_SYNC_STAGES   {meta_q sync_q}
set SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# ============================================================================
# Placement
# ============================================================================

set PLACE_DENSITY 0.68

# ============================================================================
# Spare cells
# ============================================================================

# Clusters on a grid of this pitch (um) over the core, and more by the logic
# that loop changes touch: name, clusters and the registers that mark it.
# The ring region's spare flops take ring_clk, all others clk.
set SPARE_PITCH   30
set SPARE_REGIONS {
  filter 3 {u_filter.*}
  config 3 {u_config.* u_regs.*}
  burst  2 {u_burst.*}
  ring   2 {u_ring_node.*}
}

# ============================================================================
# Clock tree
# ============================================================================

# Trunk wires on M6 and M5 (horizontal, vertical), as the estimate assumes.
set CLOCK_LAYERS         {M6 M5}
set CTS_MAX_SKEW         25
set CTS_MAX_SLEW         50
set CTS_CLUSTER_SIZE     30
set CTS_CLUSTER_DIAMETER 25

# ============================================================================
# Timing repair
# ============================================================================

# The SRAM inputs need 50 ps of hold at every corner, from a view that is
# typical only; the partition keeps more hold margin than the lane group.
set SETUP_MARGIN 0
set HOLD_MARGIN  15

# Repair judges the port budgets against the registers that sign-off's own
# sessions take, one for each corner (flow/open.tcl, R14).
set PORT_REFERENCE_BY_CORNER 1

# The ports' late budgets are this much tighter (ps) in the repairs ahead of
# detailed routing.
set PORT_SETUP_MARGIN 0

# ============================================================================
# SRAM clocks
# ============================================================================

# Buffer beside each SRAM's clock pin, this far outside the SRAM, um
set MACRO_CLOCK_PIN    clk
set MACRO_CLOCK_BUFFER BUFx8_ASAP7_75t_L
set MACRO_CLOCK_OFFSET 1.5
