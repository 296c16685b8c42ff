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

# Loop band: SRAM height, the blocked rows under it and the south margin
set LOOP_HEIGHT    45.36

# Utilization of the placed partitions, percent
set LANE_GROUP_UTILIZATION 68
set LOOP_UTILIZATION       62

# Area that placement repair adds over the scan netlist, as a factor
set PLACE_GROWTH   1.04
