======================================
R03 Every level through placement
======================================

1. Result
=========

``make place`` from an empty build folder took 3 min 15 s on 8 threads and reached detailed
placement on every level. Every level meets setup at SS with scan flops, derates and
uncertainty. The hold figures are before the clock tree and before any hold repair.

=================  ==========  ===========  =============  ========  ========  =========
Level              Placed      SLVT share   Outline (um)   Util      WNS (ps)  Hold (ps)
=================  ==========  ===========  =============  ========  ========  =========
cpr_lane_group     61,871      24.0%        190.9 x 62.6   66.8%     +5.2      -10.8
cpr_loop           55,669      28.4%        342.1 x 45.4   62.4%     +12.5     -9.0
cpr_top            20,589      6.0%         414.7 x 207.4  n/a       +23.0     -8.7
=================  ==========  ===========  =============  ========  ========  =========

The worst paths are a gradient product into its register in the lane group, a tap rotation
sum into ``tapN_h`` in the loop partition, and ``grant_data`` into the scheduler at the top.

2. Floorplan and scan
=====================

The floorplan check passes on all three levels. The top's channels are 8.64 um between the
columns and between the north row and the loop band, and 10.78 um between the band and the
south row. The lane group has seven clk chains of 871 flops and one ring_clk chain of 69; the
loop partition five clk chains of 1,231 and one of 69; the top's own chains hold up to 1,109.

3. Not yet checked
==================

Clock trees, routing, IR drop and DRC were not run. The partition views for the top come
from placement with ideal clocks, so the top's crossings are timed without partition clock
latency.
