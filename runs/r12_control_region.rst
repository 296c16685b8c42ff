===========================================================
R12 The top's control region kept whole, off the channels
===========================================================

1. Cause
========

R11 (runs/r11_control_region.rst) put all 361 control cells in the region and met timing, but
the top's sign-off IR check failed: VDD 1.74% against 1.5%, 12.2 mV at the north-east corner
of the region's middle-row box, where the control logic's clock leaves and repair buffers
gathered against the channel above the loop partition. The drop map of R10, with the control
cells spread out, already read 3 to 4 mV in the rows next to both channels at the west end of
the middle row (y = 120 to 126 um and 78 to 84 um) and under 1.2 mV between them.

2. Change
=========

R11's change (scan twins and repair's cells join the control group; a 24 um box under the
grant pins, now at the north-west corner, for the grant queue's input stage), with the
middle-row box kept 6 um off the channels above and below (``CONTROL_BOX_MARGIN``,
flow/macros.tcl), so that it spans y = 88.08 to 119.28 um.

It was judged at global route (SS setup +16.97 ps, overflow on 9 gcell edges), then routed,
and then checked by the sign-off IR check alone (``signoff run signoff/cpr_top.toml --only ir
--out build/signoff/cpr_top_r12ir``): VDD 0.99%, 6.93 mV at u_lane_group_2; VSS 1.00%, 6.99 mV
at u_lane_group_1, the same worst places as R10. Only then were the whole runs started.

3. Results
==========

The flow's routed figures of the top (the partitions are R09's, unchanged):

==========================  =================  =================  =================
Figure                      R10 top            R11 top            R12 top
==========================  =================  =================  =================
control cells in region     6 of 361           361 of 361         361 of 361
setup SS (ps)               +25.99             +14.80             +31.67
hold FF (ps)                +9.44              +6.11              +7.57
setup TT / FF (ps)          +122.15 / +174.92  +111.55 / +161.36  +122.02 / +170.95
router rule markers         1                  1                  1 (the same abstract
                                                                  marker)
SLVT share                  12.5%              14.9%              14.4%
==========================  =================  =================  =================

The tree's partition balance step (runs/r10_balance.rst) chose, by its estimate: u_loop's
clk leaf BUFx4 to BUFx12f (24.16 to 0.53 ps off), u_lane_group_3's BUFx8 to BUFx12f (18.99
to 6.97 ps off), the other leaves kept within 10 ps.

The sign-off command's whole runs of the R12 top (``signoff run signoff/cpr_top.toml -j 4
--record`` and ``signoff run signoff/cpr_top_eco.toml -j 3 --record``, side by side on the
working build, the partitions' R09 runs read as they stand) gave these figures. Their
summaries are in runs/reports/.

==========================  =================  =================
Sign-off figure             cpr_top            cpr_top_eco
==========================  =================  =================
verdict                     SIGNOFF PASS       SIGNOFF PASS
setup slack (ps)            +32.18             +32.18
hold slack (ps)             +8.09              +8.09
IR drop VDD / VSS           0.99% / 1.00%      0.99% / 1.00%
power (mW, TT)              184.79             184.80
frozen                      (none)             29 of 29, 0 cells
==========================  =================  =================

The project's own checks on the base layouts pass: ``make flat-timing skew-check
power-check`` (flat func SS setup +4.93 ps, FF hold +9.57 ps; the partitions' registers
within 5 ps of the top's at SS, the loop partition's +1.47 ps, the lane groups' +0.14 to
+4.87 ps; IR sum 1.62% VDD, 1.60% VSS; SRAMs 0.140 to 0.145 mW), the skew check with the two
ring_clk rows listed, and check-floorplan with the control region at 361 of 361. The landing
checks of commit c9059b8 rebuilt every level from a clean checkout, and their final DEFs were
byte-identical to the three layouts of these runs. The hand-off of both revisions
(``make handoff``) was gathered from the same layouts.

4. Open and unchecked
=====================

The top keeps the router marker at the loop partition's ``scan_in[1]``
(``route_cpr_top_drc``), and the loop partition's ring_clk insertion at FF lies 0.04 ps past
its view. No ``make signoff`` from a clean checkout was run.
