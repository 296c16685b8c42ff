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

# Loop band: SRAM height, a corridor under the SRAMs and the south margin.
# Every net between the west and east halves crosses the row of SRAMs, which
# blocks M1 to M4. With the band only as tall as the SRAMs, M6 alone carried
# them, about 750 tracks for 1,070 nets, and global routing overflowed; with
# an 11 um corridor it passed, but detailed routing over the SRAMs did not
# close after repair. The corridor is 17 um, about 1,050 more horizontal
# tracks on M2, M4 and M6. The lane group outline follows from this height;
# of the heights near it, 51.84, 54.00 and 62.64 um leave the top its north
# and south margins once the outlines snap to the row grid.
set LOOP_HEIGHT    62.64

# Utilization of the placed partitions, percent
set LANE_GROUP_UTILIZATION 68
set LOOP_UTILIZATION       62

# Area that placement repair adds over the scan netlist, as a factor
set PLACE_GROWTH   1.04
