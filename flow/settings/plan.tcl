# ============================================================================
# plan.tcl
# Die plan that all three levels share
# ============================================================================

# Top outline, width over height
set TOP_ASPECT     2.0

# Spaces between the partitions and around them, um
set CHANNEL_WIDTH  10.0
set STRIP_WIDTH    12.0
set EDGE_MARGIN    8.0

# Loop band: the SRAMs stand at its two ends, flush with the north edge, so
# the band is as tall as an SRAM (42 um) with 1.2 um beneath it, and no net
# of the shared datapath crosses an SRAM. Of the heights that fit the SRAMs,
# 43.20 um is the one that leaves the top its north and south margins once
# the outlines snap to the row grid (45.36 um leaves 7.3 um).
set LOOP_HEIGHT    43.20

# Utilization of the placed partitions, percent
set LANE_GROUP_UTILIZATION 68
set LOOP_UTILIZATION       62

# Area that placement repair adds over the scan netlist, as a factor
set PLACE_GROWTH   1.04

# Spare cells of each level, percent of its cell area
set SPARE_SHARE    {1.0 2.0}
