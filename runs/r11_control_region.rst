====================================================
R11 The top's control region kept whole (taken back)
====================================================

1. Cause
========

Review finding R3-2: the scan swap (flow/scan_swap.tcl) deletes each flop and creates its
scan twin outside the flop's group, so of the 361 cells named after the top's control
registers only 6 stood in the control region (R08 to R10). Two attempts to keep them there
failed (runs/r09_closure.rst, runs/r10_balance.rst):

* R09: twins in the group, region at the west end of the middle row only. The grant queue's
  input stage then stood about 80 um from the ``grant_`` pins on the north edge. The grants
  arrive 340 ps into the 714 ps cycle and the stage checks them at once (267 ps of logic from
  the input buffer to ``u_scheduler.legal_q`` in the R09 flat timing), so the wire did not
  fit: -16.02 ps at SS, and four router faults after the repair.
* R10: twins in the group, the region extended up the whole ingress strip (73 um) and the
  grant pins moved to the north-west corner. 799 cells in the group, and global routing
  stopped at 176% at the mouth of the channel by u_lane_group_0.

Two of the 361 cells are not registers: the tie cells of the two reset synchronizers' set
pins, which repair creates after the region is drawn and names after the register.

2. Change
=========

* flow/scan_swap.tcl: each scan twin joins its flop's group.
* flow/detail_place.tcl: cells that repair creates under a control register's name join the
  control group before the legal placement.
* flow/macros.tcl and flow/settings/cpr_top.tcl: the region keeps the west end of the middle
  row and gains one box, the top 24 um of the ingress strip (``GRANT_BOX_HEIGHT``), below the
  ``grant_`` pins, which move from 5% to 1% of the north edge (x = 2.3 to 5.9 um). The
  timing-driven placement puts the grant queue's input stage in the north box and the rest
  of the control logic in the middle-row box.

The change was judged at global route (SS setup +11.65 ps, overflow on 7 gcell edges against
1 for R10) before detailed routing. It was committed (3a0c6c9) and taken back (2ba5161) after
the sign-off IR check failed.

3. Results
==========

The flow's routed figures of the top (the partitions are R09's, unchanged):

==========================  =================  =================
Figure                      R10 top            R11 top
==========================  =================  =================
control cells in region     6 of 361           361 of 361
setup SS (ps)               +25.99             +14.80
hold FF (ps)                +9.44              +6.11
setup TT / FF (ps)          +122.15 / +174.92  +111.55 / +161.36
router rule markers         1                  1 (the same abstract marker)
SLVT share                  12.5%              14.9%
==========================  =================  =================

The top's whole run (``signoff run signoff/cpr_top.toml -j 4 --record``) failed its IR check
and was stopped after it, before the record, so runs/signoff.csv keeps R10's figures:

::

   FAIL  ir           1 of 2 items passed, 1176 s
           fail drop/VDD: 1.7383 % (at most 1.5), 12.2 mV at clkbuf_leaf_31_clk (21.681, 125.55)

The drop map of that run (worst drop in mV in 6 um squares, from ir/VDD.voltage.csv) has its
peak in the square at x = 18 to 24 um, y = 120 to 126 um: the north-east corner of the
middle-row box, against the loop partition's north-west corner and the channel above it.
The clock leaves and repair buffers that serve the 361 control cells stand there, packed
against the box's edge, 7.4 and 12.2 mV in the two eastern squares of that row where R10's
worst at the top was 6.9 mV at a lane group. The other checks that ran before it
(design, placement, equivalence, grid, crossings, electrical, slack, corners, routing and the
rest up to ir) passed.

4. Next
=======

The middle-row box needed room or supply where its clock leaves gathered. R12
(runs/r12_control_region.rst) keeps the box off the channels, where the R10 drop map already
read 3 to 4 mV, and passes the IR check.
