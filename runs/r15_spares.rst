================================================================
R15 Spare cells at every level, port budgets as sign-off counts
================================================================

1. Purpose
==========

Changes to the loop are approved only after a field trial, so the next ones will arrive when
masks already exist. R15 adds clusters of spare cells to every level, placed by a layout stage
of their own after global placement (doc/specification.rst, section 8.5), so that such a change
can be made in metal and vias alone. It also sets the port budgets' per-corner reference
registers at every level, where R14 had set them in the loop partition only, and it looks for
the cause of the loop partition's IR drop rise in R14. Both revisions are then rebuilt and
signed off from a clean checkout. The top's clock insertion is the subject of R16.

Each step was judged on the working build (router at 4, 6 and 8 threads for the lane group,
loop partition and top, as ``make`` runs them), with the sign-off command's
``--only slack,electrical`` runs in folders of their own and ``make flat-timing skew-check``
pointed at them.

2. Steps
========

================  ==============================================  =================  ==================
Step              Change                                          Lane group, flow   Outcome
                                                                  SS / FF hold (ps)
================  ==============================================  =================  ==================
R14 (before)      no spares; per-corner references in the loop    +6.22 / +5.52      signed off
                  partition only
R15-1             spare stage at every level;                     -7.70 / +6.40      lane group fails,
                  ``PORT_REFERENCE_BY_CORNER`` at every level                        see 3
R15-2             R15-1, and the references chosen again on the   -13.27 (ECO        fails, see 3
                  estimated wires before the tree's and global    stage)
                  routing's repairs
R15-3             R15-2, SRAM clock pins left out of the          +4.35 / +4.29      every level passes
                  references, and a 15 ps port margin in the                         its checks, see 4
                  lane group's repairs ahead of detailed routing
================  ==============================================  =================  ==================

3. The lane group's output ports (R15-1, R15-2)
================================================

With the spares placed, the lane group met timing at global routing (+0.71 ps at SS) and missed
it by 18.27 ps once routed. The routed repair (the ECO stage, which moves no cell) changed
nothing. The failing paths were the ``grad_g`` outputs on the south edge, from registers whose
clock arrives about 30 ps after the mean, through an inverter and the port buffer:

::

   u_reduce.grad_g_q[80]  CLK 208.42  QN 292.45   (SDFHx1, 84.0 ps)
   _068078_               INVx5       312.62
   output5308             BUFx6f      385.53      (72.9 ps; 58.3 ps at global routing)
   grad_g[80]                         386.07      required 372.80, slack -13.27

The port buffer's wire grew between global and detailed routing (58.3 to 72.9 ps on this
path), and the scan flop could not be resized by the routed repair. R14 had the same late
registers and met by 6.2 ps, so the spare clusters near the south-middle pins, and the
changed tree, took the last few picoseconds.

R15-2 first tested whether the reference register was to blame: the repair stages chose it as
they read the constraints, before any wire was estimated (``g_lane[0].u_lane.tap_h_q[18]`` for
both corners in the global routing and detailed routing sessions). On the routed lane group
the registers chosen in the different sessions arrived within 1.2 ps of one another (SS mean
176.7 ps), so this was not the cause. The repairs now choose the registers again on the
estimated wires, and the loop partition's SRAM clock pins, which the flow's timer takes for
plain registers while sign-off leaves out every block, are no longer candidates.

R15-3 gave the lane group's late port budgets 15 ps in hand in the repairs ahead of detailed
routing (``PORT_SETUP_MARGIN``, flow/open.tcl), the loss measured on the ``grad_g`` path. The
routed lane group then read +0.76 ps before and +3.72 ps after the ECO stage, and +4.35 ps in
the final timing.

4. Results on the working build (R15-3)
=======================================

=============================================  ==================  ==================  ==================
Figure                                         Lane group          Loop partition      Top
=============================================  ==================  ==================  ==================
spare clusters (grid and regions)              41 (40, ring 1)     36 (26, filter 3,   13 (8, ring 2,
                                                                   config 3, burst 2,  control 3)
                                                                   ring 2)
spare cells with their ties                    1,353               1,188               429
spare share of the cell area                   1.66%               1.55%               1.43%
utilization (floorplan check)                  68.1% (was 66.9%)   63.6% (was 62.9%)   (no target)
flow SS setup / FF hold                        +4.35 / +4.29 ps    +4.06 / +9.62 ps    +38.58 / +1.65 ps
sign-off slack (``--only slack,electrical``)   +4.56 / +4.30 ps    +3.92 / +9.60 ps    +38.80 / +1.71 ps
=============================================  ==================  ==================  ==================

Every spare check of the floorplan check passed at every level (scripts/check_floorplan.py):

::

   pass  spare mix       36 of 36 clusters (grid 26, filter 3, config 3, burst 2, ring 2) hold
                         29 cells and 4 TIELOx1_ASAP7_75t_R, 1044 spare cells and 144 ties
   pass  spare spread    0 of 23868 points on 468 rows farther than 30 um from 36 clusters,
                         farthest 17.6 um at (225.6, 1.2)
   pass  spare ties      2232 of 2232 inputs held by own ties, 0 ties over 16 loads (most 16),
                         0 tie loads elsewhere, 972 of 972 outputs open
   pass  spare clocks    72 spare flops (68 on clk, 4 on ring_clk), 0 off their clock,
                         0 off scan_en, 0 off a chain of their clock

Flat timing and the skew check passed on those layouts. The equivalence proofs of all three
levels passed with the spares in the routed netlists (the spare flops' outputs reach only
scan inputs, which the proof holds off with ``scan_en``), and the scan shift passed every
chain (8, 6 and 42) with the spare flops in them. The ECO stage added 121 cells, as on R14,
and the revision's loop partition met timing in the flow (+4.10 / +9.61 ps).

5. Port budget references at the lane group and the top
=======================================================

On the R14 databases the per-corner references rewrite every budget that counts from a
register at the lane group (271 inputs and 402 outputs on clk, 11 and 10 on ring_clk) and at
the top (582 and 592 on clk, 15 and 15 on ring_clk; ``rst_n`` and ``ring_rst_n`` count from the
port and are left as they are). With them, a two-corner repair session takes exactly the
registers of the flow's one-corner timing sessions. Sign-off's own choice can still be another
register within 0.1 ps of the mean, since it extracts its own parasitics, and a port path's
slack then moves by up to 12.1 ps through the clock path that the reference shares with the
path's own register (the top's FF hold to outputs: 28.88 ps with the flow's register, 41.01 ps
with sign-off's). With the per-corner references the flow's view is at most 0.1 ps optimistic
against sign-off's registers; without them it was up to 2.2 ps optimistic.

6. The loop partition's IR drop
===============================

R14's worst VDD drop in the loop partition (3.82 mV, 0.55%) lay at the clock buffer
``clkbuf_5_3__f_clk`` (BUFx12f, 35.7 uW) at (151.79, 21.87) um. Three clock buffers draw 61 uW
from one 5.4 um stretch of the M1/M2 rail, mid-way between two M5 straps (via stacks at
x = 148.572 and 153.972 um carrying 53 and 47 uA), and about three quarters of the drop lies in
the rails between them and the straps. R14's clk tree has 13 top-level drivers of about 33 uW
each where the earlier tree had 28 of about 19 uW. The grid is unchanged, every rail meets
every strap, and the repair's hold buffers draw too little to matter. The earlier layout's
worst point was also a clock buffer about 2.3 um from a strap (2.43 mV).

A model run of the grid on R14's database (the flow's own drop analysis with sign-off's
instance powers, which reads 21% high and is scaled to sign-off here) gives about 0.32% with
the 17 clock buffers of 20 uW or more placed under a strap, and about 0.27% with the M5 strap
pitch halved. Neither was made, since 0.55% lies inside the partition's 1.5% share. R15's
loop partition reads 0.36% (VDD) and 0.43% (VSS), its worst VDD point now at the clock root
buffer ``clkbuf_0_clk``; its tree changed with the spares, as R14's had with the pins.

7. Full sign-off from a clean checkout
======================================

The first ``make signoff SIGNOFF_RECORD=--record SIGNOFF_PARALLEL=2`` from a clean checkout of
commit a703b08 built the same final DEFs as the working build, byte for byte, and was stopped
once the first two whole runs (the ECO revision's lane group and loop partition) showed seven
checks in error:

::

   ERROR rtl          0 of 1 items passed, 31 s
           error run: yosys exited with 1: .../cpr_loop_eco/layout/final.v:281499: ERROR:
           Cannot add cell `\spare_burst_0_tie0' because a signal with the same name was
           already created at .../final.v:66027.7-66027.25!

The spare stage had given each tie cell and the net it drives one name, which the sign-off
command's netlist reader refuses (rtl, structure, crossings, equiv, power, ir and frozen). The
``--only slack,electrical`` runs and the project's own equivalence proof had read the same
netlists without complaint. The tie nets now end in ``_low`` (commit 71410ab).

The second run, from a clean checkout of 71410ab, started at 19:48 and ended with exit status
0 after 10,837 s (3 h 0 min), two whole runs at a time. The landing checks ran beside it for their
first 35 minutes. Its final DEFs match the working build's but for the tie nets' names, and
its flow figures are the working build's.

==========================================  ===========================================
Step (2026-12-25)                           Time
==========================================  ===========================================
synthesis, layout, views, ECO stage         19:48 to 20:12
whole runs, ECO lane group and loop         20:12 to 21:04
whole runs, base lane group and loop        21:00 to 21:58
whole runs, ECO and base top                21:05 to 22:45
own checks, equivalence, hand-off           22:45 to 22:48
==========================================  ===========================================

=====================  ============  ===========  ===========  ====================================
Run                    Verdict       Setup SS     Hold         Frozen, cells changed
=====================  ============  ===========  ===========  ====================================
cpr_lane_group         SIGNOFF PASS  +4.56 ps     +4.30 ps     (none)
cpr_loop               SIGNOFF PASS  +3.92 ps     +9.60 ps     (none)
cpr_top                SIGNOFF PASS  +38.80 ps    +1.71 ps     (none)
cpr_lane_group_eco     SIGNOFF PASS  +4.56 ps     +4.30 ps     every item, 0 cells
cpr_loop_eco           SIGNOFF PASS  +4.08 ps     +9.52 ps     7 of 7, 121 cells added
cpr_top_eco            SIGNOFF PASS  +38.80 ps    +1.71 ps     29 of 29, 0 cells
=====================  ============  ===========  ===========  ====================================

With ``--record`` each run wrote its main figures to runs/signoff.csv instead of comparing
them. Every renewed figure lies within 2% of the one it replaced, slacks within 2% of the
period: the partitions' cell area rose 1.9% with the spares (lane group 7,761.1 to
7,909.5 um2, loop partition 7,383.0 to 7,525.3 um2 in the revision), their power 0.8% and the
lane group's wire length 1.1%.

The project's own checks passed in the same target: flat timing (func SS setup +10.03 ps, FF
hold +6.73 ps; shift SS setup +6,145 ps), the skew check with no row listed (clk: lane groups
+6.0 to +12.1 ps, loop partition -6.5 ps from the top's registers at SS), the IR sum (VDD
1.622%: lane group 0.262%, loop partition 0.362%, top 0.998%; VSS 1.744%), the SRAM power, the
floorplan check with its spare checks and the route check with no row listed, scan shift of
every chain (8, 6 and 42), the four-state simulation, the equivalence proofs of every level (the ECO
revision's loop partition's proof passed in the landing checks of 71410ab), and the hand-off of both revisions. The summaries in
runs/reports/ are this run's (``make excerpts``).

Once the partitions' whole runs had ended, the sign-off command's DRC was run again on the
R15 partitions, beside the tops' whole runs, with other draws of windows (``signoff run ... --only drc --seed 1`` and ``--seed 2``, verdict PARTIAL as
for any ``--only`` run). Every draw passed with 0 violations. Together with the whole runs'
windows they cover 83 of the lane group's 133 windows and 80 of the loop partition's 185.
One more draw of the top (``--seed 1``, 63 minutes beside the tops' whole runs) passed with 0
violations, and with the whole run's windows covers 278 of its 882.

8. Open and unchecked
=====================

- The spare cells were placed and counted, but no metal-only change has been made with them.
  The count in section 8.5 of the specification that the rounding change would fit in about
  twelve clusters is an estimate.
- The 15 ps port margin was derived from the lane group's ``grad_g`` paths alone. The loop
  partition and the top keep a margin of 0.
- The clock buffers of the loop partition were not moved under the straps (section 6).
