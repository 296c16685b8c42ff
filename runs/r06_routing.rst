=================================
R06 Clock trees and routing
=================================

1. Result
=========

Every level was taken through the clock tree, global and detailed routing, routed repair,
fill and GDS. The figures below are from the flow's own timer on extracted parasitics
(run 10 of the routing series), with the sign-off command's slack and electrical checks
where they were run. The lane group and the loop partition ran side by side on four threads
each, the top on eight.

=================  =========  ========  =========  =========  ========  =====  ==========
Level              SS setup   SS hold   FF setup   FF hold    Overflow  DRC    Time
=================  =========  ========  =========  =========  ========  =====  ==========
cpr_lane_group     -9.0       +26.8     +67.2      +7.8       0         0      about 6 min
cpr_loop           -114.3     +19.7     +3.5       +4.1       0         0      about 25 min
cpr_top            +27.2      +33.7     +165.5     +10.3      0         0      about 7 min
=================  =========  ========  =========  =========  ========  =====  ==========

The sign-off command's ``--only slack,electrical`` on the same layouts passed on the lane
group (setup +1.77 ps, hold +7.10 ps) and on the top (setup +27.07 ps, hold +9.86 ps, with the
partitions' views). On the loop partition it failed setup at SS by 110.95 ps (255 ends,
-6.55 ns in total) and at TT by 36.6 ps, with hold at +2.0 ps and the electrical check passing.
The flow's own timer reads both corners in one session, which takes one reference register for
the port budgets, so it reads the lane group 10 ps worse than the sign-off command. An
earlier top run had failed by 11.8 ps of recovery on ``rst_n`` and 6.4 ps of slew on 12 pins;
the routed repair now reads the constraints again after extraction and keeps 5 ps and 5% in
hand.

2. Causes and fixes
===================

The first loop route overflowed by 31,377 tracks, all horizontal and all across the SRAM
row, which filled the band and closed M1 to M4. The band was raised from 45.36 to 62.64 um to
leave a 17 um corridor under the SRAMs, and the lane group and top outlines followed. The
SRAM clock pins, driven by the clock gate alone, had 406 ps of slew; a buffer now stands
beside each.

The loop's remaining misses are the input port registers of the 16-lane reduce. Their
pins for groups 0 and 2 lie on the west half, the reduce lies east of the SRAM row, and the
route between them runs 100 to 150 um over or round the SRAMs. Holding the port registers
at their pins moved the miss into the reduce's adders. This needs a floorplan change (the
reduce split by half of the band) or a register stage in the partition, which the loop's
fixed latency does not allow without a change to the cycle table; it stays open.

The top's first detailed route left 3,071 markers along the loop's north edge, where the
loop's abstract closed every layer 0.023 um past its outline. The loop's abstract now keeps
the exact shapes within 1 um of its edge. The lane group's abstract stays closed, because its
edge-detail form left 12 spacing markers between its south pins.

3. Not yet run
==============

The full sign-off runs, IR drop, DRC and LVS decks, flat timing across the hierarchy and the
equivalence check of the routed netlists were not run.
