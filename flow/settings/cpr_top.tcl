# ============================================================================
# cpr_top.tcl
# Port tracker top settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Hardened partitions, read as abstracts and slow timing views
set BLOCKS            {cpr_lane_group cpr_loop}
set MAX_ROUTING_LAYER M7

# ============================================================================
# Macros
# ============================================================================

set MACRO_HALO_X 1.0
set MACRO_HALO_Y 1.0

# Registers kept in the control region: the west end of the middle row, and
# the top of the ingress strip below the grant pins (GRANT_BOX_HEIGHT um
# tall), where the grant queue's input stage meets the grants' late arrival.
# The middle-row box stands CONTROL_BOX_MARGIN um off the channels (R12).
set CONTROL_REGISTERS {u_scheduler.* u_pilot_gen.* u_registers.* u_reset.*}
set GRANT_BOX_HEIGHT  24
set CONTROL_BOX_MARGIN 6

# ============================================================================
# Power grid
# ============================================================================

# Rails and M5 straps in the strips and channels, M6 straps across the lane
# groups to their M5 pins, M7 straps across the loop band to its M6 pins.
# The M7 straps are the supply pins.
#
# Static drop analysis feeds a partition's whole current into the middle of
# each of its supply pins, so the straps are set on the partitions' middles:
# an M7 pair straddles the loop partition's middle (x = 205.0 um in R09, VSS
# 0.2 um west, VDD 0.6 um east), and the M6 pairs stand within 0.72 um of
# the lane groups' middles in both rows (y = 165.24 and 39.98 um). With the
# R08 offsets the nearest M7 strap stood 3.9 um from the loop's middle, and
# its 40 mA through that much M6 gave a 2.49% drop.
set GRID_PIN_LAYER M7
set GRID_STRAPS {
  M5 0.12  0.072 5.4  1.5
  M6 0.288 0.096 5.4  1.44
  M7 0.544 0.256 10.8 9.32
}

# V6 cuts at the default pitch break the spacing rule.
set GRID_CUT_PITCH(M7) 0.078

set GRID_MACROS {
  {cpr_lane_group} {} {M5 M6}
  {cpr_loop}       {} {M6 M7}
}

# ============================================================================
# Pins
# ============================================================================

set PIN_LAYER_SIDE M4
set PIN_LAYER_END  M5
set PIN_PITCH_END  0.096

# Symbols enter west and leave east, lane 0 at the north end. Grants, ring,
# clocks, resets and scan come in north, the grants at the north-west corner above the
# control logic; each partition's scan pins sit over
# its column, the top's own chains west of the middle. Patterns with
# brackets are braced twice, so the list keeps their backslashes.
set PIN_SIDES {
  west  from_north {^sym_in_}
  east  from_north {^sym_out_}
  north 0.01       {^grant_}
  north 0.5        {^clk$ ^ring_clk$ ^rst_n$ ^ring_rst_n$ ^scan_en$}
  north 0.6        {^ring_in_ ^ring_out_}
  north 0.25       {{^scan_(in|out)\[([0-7]|1[6-9]|2[0-3])\]$}}
  north 0.75       {{^scan_(in|out)\[([89]|1[0-5]|2[4-9]|3[01])\]$}}
  north 0.45       {{^scan_(in|out)\[3[2-7]\]$}}
  north 0.35       {{^scan_(in|out)\[(3[89]|4[01])\]$}}
}

# ============================================================================
# Scan
# ============================================================================

# The top's own chains are ports 38 to 41.
set SCAN_CHAIN_FIRST   38
set SCAN_CHAIN_CLOCKS  {clk clk clk ring_clk}
set SCAN_MAX_LENGTH    2000
set SCAN_SYNC_STAGES   {meta_q sync_q}
set SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# ============================================================================
# Placement
# ============================================================================

set PLACE_DENSITY 0.60

# ============================================================================
# Spare cells
# ============================================================================

# Clusters on a grid of this pitch (um), moved to the nearest rows outside
# the partitions, and more by the ring node and the control region: name,
# clusters and the registers that mark it. The ring region's spare flops
# take ring_clk, all others clk.
set SPARE_PITCH   120
set SPARE_REGIONS {
  ring    2 {u_ring_node.*}
  control 3 {u_scheduler.* u_registers.* u_pilot_gen.* u_reset.*}
}

# ============================================================================
# Clock tree
# ============================================================================

# Trunk wires on M6 and M7 (horizontal, vertical), over the partitions.
set CLOCK_LAYERS         {M6 M7}
set CTS_MAX_SKEW         25
set CTS_MAX_SLEW         50
set CTS_CLUSTER_SIZE     30
set CTS_CLUSTER_DIAMETER 25

# The tree builder gives every partition's clock pin the same arrival. After
# it, a partition whose pin arrival plus view insertion stands more than the
# tolerance (ps, slow corner, placement estimate) from its target gets the
# leaf drive that brings it nearest (cts.tcl). The target is the top's
# register mean less an offset: on R09's routed top the clk registers came
# 28 ps earlier than this estimate and the partitions' pins 13 ps earlier, so
# the partitions stood 9 to 21 ps (15 on average) later against the top in the
# flat timing than estimated here (loop partition 22.3 ps estimated, 43.7 ps
# flat). The ring clock's small tree showed no such offset.
set PARTITION_BALANCE_TOLERANCE 10
array set PARTITION_BALANCE_OFFSET {clk 15 ring_clk 0}

# ============================================================================
# Timing repair
# ============================================================================

set SETUP_MARGIN 0
set HOLD_MARGIN  10

# Repair judges the port budgets against the registers that sign-off's own
# sessions take, one for each corner (flow/open.tcl).
set PORT_REFERENCE_BY_CORNER 1

# The ports' late budgets are this much tighter (ps) in the repairs ahead of
# detailed routing.
set PORT_SETUP_MARGIN 0
