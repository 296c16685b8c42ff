# ============================================================================
# cpr_lane_group.tcl
# Lane group settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set CORE_UTILIZATION  $LANE_GROUP_UTILIZATION
set MAX_ROUTING_LAYER M5

# ============================================================================
# Power grid
# ============================================================================

# Rails on M1 and M2, straps on M5 that are also the supply pins
set GRID_PIN_LAYER M5
set GRID_STRAPS {
  M5 0.12 0.072 5.4 1.5
}

# ============================================================================
# Pins
# ============================================================================

set PIN_LAYER_SIDE M4
set PIN_LAYER_END  M5
set PIN_PITCH_END  0.096

# Each interface: edge, place along it and port patterns
set PIN_SIDES {
  west  spread {^lane_in_}
  east  spread {^lane_out_}
  south 0.5    {^tap_ ^grad_}
  north 0.5    {^clk$ ^ring_clk$ ^rst_n$ ^ring_rst_n$ ^ring_in_ ^ring_out_ ^scan_en$}
}

# The ring_clk chain's pins join the ring pins.
set SCAN_RING_PINS 0.5

# ============================================================================
# Scan
# ============================================================================

# Clock of each chain, by index
set SCAN_CHAIN_CLOCKS  {clk clk clk clk clk clk clk ring_clk}
set SCAN_MAX_LENGTH    2000
set SCAN_SYNC_STAGES   {meta_q sync_q}
set SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# ============================================================================
# Placement
# ============================================================================

set PLACE_DENSITY 0.72

# ============================================================================
# Spare cells
# ============================================================================

# Clusters on a grid of this pitch (um) over the core, and by region: name,
# clusters and the registers that mark it. The ring region's spare flops take
# ring_clk, all others clk.
set SPARE_PITCH   20
set SPARE_REGIONS {
  ring 1 {u_ring_node.*}
}

# ============================================================================
# Clock tree
# ============================================================================

# Trunk wires on M4 and M5 (horizontal, vertical), as the estimate assumes.
# The skew bound keeps every port register within the sign-off window of the
# mean arrival.
set CLOCK_LAYERS         {M4 M5}
set CTS_MAX_SKEW         25
set CTS_MAX_SLEW         50
set CTS_CLUSTER_SIZE     30
set CTS_CLUSTER_DIAMETER 25

# ============================================================================
# Timing repair
# ============================================================================

set SETUP_MARGIN 0
set HOLD_MARGIN  10

# Repair judges the port budgets against the registers that sign-off's own
# sessions take, one for each corner (flow/open.tcl).
set PORT_REFERENCE_BY_CORNER 1

# The ports' late budgets are this much tighter (ps) in the repairs ahead of
# detailed routing. The grad_g outputs lost 13 to 15 ps between global and
# detailed routing in the output buffer's wire (R15), which the routed
# repair, moving no cell, could not win back.
set PORT_SETUP_MARGIN 15
