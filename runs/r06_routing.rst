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

The sign-off command's ``--only slack,electrical`` passed on the lane group of the run before
(setup +6.96 ps, hold +6.83 ps). On the loop partition it failed setup by 81.2 ps
(``grad0_g[184]`` to ``u_reduce.grad_6_q[184]``, 258 of 12,713 ends) and at TT by 19.6 ps.
On the top it failed by 11.8 ps of recovery on ``rst_n`` into the reset synchronizer, 1.0 ps
of setup on ``grant_data[16]`` and 6.4 ps of slew on 12 pins; the flow's repair margins were
raised after that run.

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
