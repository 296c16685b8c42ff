===================================================================
R14 Clock pins by their trees, port budgets as sign-off counts them
===================================================================

1. Purpose
==========

R13 left three rows of the open list that had not had the fix attempts that closure asks for:
the loop partition's ring_clk insertion at FF, 0.04 ps past its view in both modes, and the
flow router's one marker at the loop partition's ``scan_in[1]`` on the top. R13 had found the
first one's cause: the partition's clock pins stood at 0.3 of its north edge, 52 um (ring_clk)
and 73 um (clk) from their root buffers, on a wire that the timing view times from an ideal
source at the port. R14 moves the pins and rebuilds the loop partition and the top, and then
both revisions are signed off again from a clean checkout.

Every step below was judged on the working build with the router at 6 threads (loop
partition) and 8 threads (top), the sign-off command's ``--only slack,electrical`` runs in
folders of their own, and ``make flat-timing skew-check`` pointed at those runs
(``FLAT_RUN_cpr_loop``, ``FLAT_RUN_cpr_top``). The lane group's layout did not change: its
final DEF stayed byte-identical to R13's through every step.

2. Steps
========

================  =============================================  ==================  =================
Step              Change                                         Loop, flow SS / FF  Outcome
                                                                 hold (ps)
================  =============================================  ==================  =================
R13 (before)      pins at 0.3 of the north edge                  +2.53 / +9.33       sign-off +3.44 /
                                                                                     +9.47
R14-1             clocks, resets and ring pins at 0.44 (over     -9.48 / -0.79       failed, see 3
                  the root buffers); scan pins 1 um clear of
                  every other pin (``SCAN_PIN_CLEARANCE``)
R14-2             R14-1 and ``-skip_size_down`` for setup        -17.66 / -5.27      failed, taken
                  repair after global routing                                        back, see 3
R14-3             R14-1 and port budgets counted per corner in   +1.80 / +11.50      loop passes;
                  the repair stages (``PORT_REFERENCE_BY_``                          skew check fails
                  ``CORNER``)                                                        on the lane
                                                                                     groups, see 4
R14-4             R14-3 and the top's partition leaves placed    (unchanged)         every check
                  by the partition pins                                              passes, see 5
================  =============================================  ==================  =================

3. The loop partition after the pins moved (R14-1, R14-2)
==========================================================

The pins moved as planned: the clk pin now stands 16 um and the ring_clk pin 5.4 um from
their root buffers (``clkbuf_0_clk`` at x = 160.3 um, ``clkbuf_0_ring_clk`` at x = 159.6 um;
the pins at x = 158.8 and 158.9 um), and ``scan_in[1]`` stands 1.2 um clear of the tap row's
last pin (x = 105.56 um, was 104.36 um against ``tap0_sin[9]`` at 104.27 um). The top built on
this partition routed with 0 router markers.

The partition itself lost timing, however. The hold repair after global routing found 819
ends missing hold at FF (201 in R13), and besides adding 482 hold buffers it resized output
port buffers into hold-buffer cells: 367 of the 508 output buffers were HB1xp67 or HB2xp67 at
the end of that stage, against 53 in R13's final netlist. That stage then read setup met
(+0.12 ps) and hold met (+15.0 ps). Routed, the ECO stage found 497 ends missing hold at FF
and mended them, but the final per-corner timing had the tap outputs 9.48 ps short at SS,
through those hold-buffer cells (an HB1xp67 driving the port took 92 ps where R13's BUFx4
took 52 ps). R14-2 tested the guess that sizing for area after global routing had shrunk the
buffers; with ``-skip_size_down`` the result was worse (-17.66 ps), so the guess was wrong
and the option was taken back.

Probe sessions on the R14-2 database then timed the same routed layout with the same
parasitics (the final extraction, ``final.rcx.spef``) three ways:

=============================================================  ============  ============
Session                                                        SS setup      FF hold
=============================================================  ============  ============
slow corner alone, as sign-off and the flow's final timing     -17.66 ps     (not loaded)
both corners in one session, as the repair stages run          -0.02 ps      -5.18 ps
fast corner alone                                              (not loaded)  -5.27 ps
=============================================================  ============  ============

The port budgets count from the register whose clock arrives nearest the clock's mean arrival
(``at_mean_arrival``, the sign-off command's SDC helper). With one corner loaded that is the
register nearest that corner's mean; with both, the helper takes the one register nearest to
both means at once. In this layout the two choices lay 17.6 ps apart at SS
(``u_regs.rdata_q[25]`` for the slow corner alone, a tap rotation register for both), so the
repair stages, which load both corners, judged the tap outputs 17.6 ps better than sign-off
does and left them failing. R13's layout had happened to give two close choices (2.4 ps
between the ECO stage's figure and the final timing).

4. Port budgets per corner (R14-3)
==================================

With ``PORT_REFERENCE_BY_CORNER`` set (the loop partition's settings), the repair stages read
the constraints and then set every port budget again from its written form: the late values
count from the slow corner's register, the early values from the fast corner's, each chosen
as the helper chooses it with that corner alone (flow/open.tcl, ``references_by_corner``; the
ECO stage calls it after each reading of the constraints). On the R14-2 database this
reproduced the single-corner figures exactly (SS setup -17.66 ps, FF hold -5.27 ps, with both
corners loaded).

Rebuilt with it, the loop partition's repair and its final timing agree: the ECO stage's
figure was +0.23 ps and the final per-corner timing +1.80 ps at SS, with hold +11.50 ps at FF.
The sign-off command's slack check of the partition (``--only slack,electrical``) gave setup
+2.07 ps and hold +11.73 ps, with every electrical item passing.

The top built on it met timing (flow +34.63 / +9.67 ps) and routed with 0 markers, and flat
timing passed. The skew check now passed the loop partition's ring_clk row at FF, but failed
24 rows of the lane groups: their registers stood up to 8.6 ps past their views (clk at FF:
118.0 to 120.6 ps against the views' 106.4 to 117.9 ps). The top's leaf buffers that drive
the partitions' clock pins stood 24 to 68 um from those pins, in the channels (the tree
builder's own choice; in R12 they stood 1.3 to 25 um away). The skew check counts a
partition's insertion from the top's driver, so that wire fell on the partition, while the
view times the partition from its pin.

5. Leaves by the partition pins (R14-4)
=======================================

The top's tree stage now places each partition pin's leaf buffer just outside the partition,
by its pin, before the partitions are balanced (flow/cts.tcl, ``place_partition_leaves``).
The ten leaves stand 1.1 to 3.4 um from their pins. Results on the working build:

=========================================  =======================  ======================
Figure                                     R13                      R14-4
=========================================  =======================  ======================
top, flow SS setup / FF hold               +31.67 / +7.57 ps        +41.85 / +7.53 ps
top, sign-off slack (``--only``)           +32.18 / +8.09 ps        +45.38 / +7.66 ps
top, flow router markers                   1                        0
loop, sign-off slack (``--only``)          +3.44 / +9.47 ps         +2.07 / +11.73 ps
flat timing, func SS setup / FF hold       +4.93 / +9.57 ps         +5.17 / +9.80 ps
skew check                                 2 listed rows            pass, no row listed
loop ring_clk insertion at FF, func        46.47 ps, view 42.70     31.46 ps, view 30.09
                                           to 46.43 ps              to 32.77 ps
=========================================  =======================  ======================

The loop partition's view at FF now spans 30.1 to 32.8 ps where it spanned 42.7 to 46.4 ps:
the wire from the pin to the root buffer, about 12 ps, is gone. The three rows
``skew_func_ff_view_u_loop_ring_clk``, ``skew_shift_ff_view_u_loop_ring_clk`` and
``route_cpr_top_drc`` left the open list.

6. The ECO revision
===================

The rounding change's scripted stage (eco/rounding.tcl) stopped on the new layout: it looked
for ``ctrl_q[1]``'s scan successor on that register's own output net, and found none, since
repair had put a logic inverter and a rebuffer inverter between the two registers. The stage
now follows the output through buffers and inverters to the successor's scan input and gives
the new register that input's net. It then added 121 cells (123 on R13's layout), and the
revision's loop partition met timing in the flow (SS +2.09 ps, FF hold +11.81 ps).

7. Full sign-off from a clean checkout
======================================

Commit 7651e1d was cloned into a new folder with its build/ a link to an empty folder, and
``make signoff SIGNOFF_RECORD=--record`` was started there at 11:01 with nothing else running
for its first 104 minutes (15 cores, 47 GB, a 16 GB swap file added to the machine as a guard).
The landing checks (``.ci/run``) ran beside the tops' whole runs from 12:45.

========================================================  ===========  ===========
Step (2026-12-25)                                          From         To
========================================================  ===========  ===========
synthesis, layout, views, ECO stage, base hand-off          11:01        11:18
whole runs of the four partitions                           11:18        12:34-12:42
whole runs of the two tops                                  12:42        13:47
own checks, equivalence, hand-off of both revisions         13:47        13:53
========================================================  ===========  ===========

The target ended with exit status 0 after 10,222 s (2 h 50 min). Sampled once a minute, the
machine used at most 45.7 GB of memory while the four partition runs went together, and at
most 0.8 GB of swap. The final DEF of each level is byte-identical to the working build's
from which sections 3 to 6 were read.

=====================  ============  ===========  ===========  ====================================
Run                    Verdict       Setup SS     Hold         Frozen, cells changed
=====================  ============  ===========  ===========  ====================================
cpr_lane_group         SIGNOFF PASS  +6.30 ps     +5.52 ps     (none)
cpr_loop               SIGNOFF PASS  +2.07 ps     +11.73 ps    (none)
cpr_top                SIGNOFF PASS  +45.38 ps    +7.66 ps     (none)
cpr_lane_group_eco     SIGNOFF PASS  +6.30 ps     +5.52 ps     every item, 0 cells
cpr_loop_eco           SIGNOFF PASS  +1.86 ps     +11.94 ps    7 of 7, 121 cells added
cpr_top_eco            SIGNOFF PASS  +45.38 ps    +7.66 ps     29 of 29, 0 cells
=====================  ============  ===========  ===========  ====================================

With ``--record`` each run wrote its main figures to runs/signoff.csv instead of comparing
them (the record check reads "not compared" and is not applicable in that run). The renewal
was needed: the top's standard-cell area fell from 2,974.7 to 2,907.1 um2 (2.3%), past the
record's 2%. Every other renewed figure lies within 2% of the one it replaced (slacks within
2% of the period); the loop partition's area rose 0.5% and its wire length fell 0.3%, the
top's wire length rose 0.15%, and the lane group's figures did not change.

The project's own checks passed in the same target: flat timing (func SS setup +5.17 ps, FF
hold +9.80 ps; shift SS setup +6,109 ps), the skew check with no row listed, the IR sum (VDD
1.817%: top 0.990%, lane group 0.282%, loop partition 0.545%; VSS 1.701%: 0.999%, 0.285%,
0.418%, against 3%) and SRAM power (0.140 to 0.145 mW), the route check and the floorplan
check with no row listed, scan shift of every chain (8, 6 and 42), the four-state simulation,
the equivalence proofs of every level and of the ECO revision's loop partition, and the
hand-off of both revisions. The summaries in runs/reports/ are this run's (``make excerpts``).

The landing checks passed on a clean clone of 7651e1d in 33 min 30 s, beside the tops' whole
runs.

8. Open and unchecked
=====================

- Lane group 0's registers on clk stand 18.4 ps after the top's registers at SS (the others
  -5.3 to +4.8 ps; R12: 0.1 to 4.9 ps), within the 25 ps balance limit. With its leaf by the
  pin, no leaf size brought it nearer (16.6 ps off the target in the tree stage). Every
  crossing meets its skew bound and flat timing passes, but that margin is smaller than R12's.
- The loop partition's own IR drop rose from 0.35% to 0.55% (VDD) and from 0.32% to 0.42%
  (VSS), inside its 1.5% share; the cause was not looked for.
- The top's clk insertion delay rose: at SS its views give 303.4 to 353.3 ps, where R12's gave
  278.6 to 320.5 ps; on ring_clk they give 201.9 to 233.6 ps (R12: 236.8 to 256.7 ps)
  (doc/integration.rst, section 4.2). The cause was not looked for.
- ``PORT_REFERENCE_BY_CORNER`` is set for the loop partition only; the lane group and the
  top keep the helper's two-corner choice in their repair, as their layouts passed with it
  and their flow and sign-off figures agreed (within 0.5 ps at the top in R12).
- The rows of the 0.5 and 1.0 GHz algorithm checks stay open (known limit).
